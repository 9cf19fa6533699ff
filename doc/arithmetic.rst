Arithmetic
==========

Every value in the compositor is an integer, and every rounding is fixed
here. The reference model (``model/compositor_model.py``) computes each
output pixel from these definitions alone, and the RTL must match it bit
for bit. Shifts written ``>>>`` are arithmetic (floor) shifts of signed
values, and ``>>`` is a logical shift of a non-negative value.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - texel
     - premultiplied RGBA8, 32 bits: R in bits 7:0, G in 15:8, B in 23:16, A in 31:24
   * - screen position ``(px, py)``
     - unsigned integers, 0 to 4095
   * - source coordinate
     - signed, 8 fractional bits (13.8 after the anchor clamp, 16.8 while stepping)
   * - bilinear weight
     - 5 bits, ``(coordinate >> 3) & 31``
   * - depth
     - 16-bit unorm, 0 is nearest and 65535 is farthest
   * - partial composite
     - RGBA10 and 16-bit depth, 56 bits: R in 9:0, G in 19:10, B in 29:20, A in 39:30, depth in 55:40
   * - output pixel
     - RGB10, 30 bits: R in 9:0, G in 19:10, B in 29:20

Common functions
----------------

``div255(p)``
   ``q = p + 128``, result ``(q + (q >> 8)) >> 8``. It is applied to
   products of at most 1023 x 255. ``div255(d * 255) = d`` holds for every
   ``d`` from 0 to 1023, which makes a transparent item an exact identity
   of the blend.

``expand(c)``
   Widens an 8-bit channel to 10 bits: ``(c << 2) | (c >> 6)``.

``lerp(a, b, w)``
   ``(a * (32 - w) + b * w + 16) >> 5`` for 8-bit ``a``, ``b`` and a 5-bit
   ``w``. The result is 8 bits.

``clamp(v, lo, hi)``
   Saturation to the closed range.

Homography anchors
------------------

Each layer has nine signed 32-bit coefficients ``a`` to ``i``. For a
screen row ``py`` and an anchor column ``px`` the exact integers are::

   X = a*px + b*py + c
   Y = d*px + e*py + f
   W = g*px + h*py + i

The anchor is valid when ``2^15 <= W < 2^17``. The shared reciprocal is
``r = floor(2^33 / W)``, which needs 19 bits. The anchor coordinates are::

   Xc = clamp(X, -2^29, 2^29 - 1)
   sx = clamp((Xc * r) >>> 25, -2^20, 2^20 - 1)

and likewise ``sy`` from ``Y``. An identity warp has ``a = e = i = 65536``
and the other coefficients 0.

Anchors are evaluated for every screen row of a screen tile at the tile's
two vertical edges, ``px = 32*tx`` and ``px = 32*tx + 32``. If either
anchor of a row is invalid, every pixel of that row of the screen tile
samples transparent texels for that layer (its depth is still computed).

Linear stepping
---------------

Between the anchors ``(sxL, syL)`` and ``(sxR, syR)`` of a row::

   dx = (sxR - sxL) >>> 5
   dy = (syR - syL) >>> 5
   x(k) = sxL + k*dx
   y(k) = syL + k*dy

for the pixel ``k`` (0 to 31) of the row within the screen tile. These sums
are exact and fit 24-bit signed values. A span is eight pixels,
``k = 8*s + lane`` for span ``s`` (0 to 3) and lane 0 to 7, so the span's
lane 0 coordinate is ``x0 = sxL + 8*s*dx`` and lane ``i`` has
``x0 + i*dx``.

Texel fetch
-----------

The texel at integer column ``X`` and row ``Y`` of a layer is the source
texel when ``0 <= X < width``, ``0 <= Y < height`` and ``(X, Y)`` lies in
the band rectangle that the screen-tile descriptor gives for that layer
and pass. Any other texel is transparent (all four channels 0).

Bilinear filter
---------------

For the coordinate ``(x, y)`` of a pixel::

   X0 = x >>> 8        Y0 = y >>> 8
   wx = (x >> 3) & 31  wy = (y >> 3) & 31
   t00 = texel(X0, Y0)      t01 = texel(X0 + 1, Y0)
   t10 = texel(X0, Y0 + 1)  t11 = texel(X0 + 1, Y0 + 1)

and for each of the four channels::

   h0 = lerp(t00, t01, wx)
   h1 = lerp(t10, t11, wx)
   v  = lerp(h0, h1, wy)

Opacity and depth
-----------------

Each channel of the filtered texel is scaled by the layer's 8-bit opacity
``o``: ``c' = div255(c * o)``.

Each layer has a depth plane: ``z0`` (signed 32 bits) and ``zx``, ``zy``
(signed 16 bits), in units of 1/256 of a depth step::

   z = z0 + zx*px + zy*py
   depth = clamp(z >>> 8, 0, 65535)

The span carries ``z`` for its lane 0 pixel, and lane ``i`` adds ``i*zx``.

Items
-----

A pass composites its layers (one per slot, at most ``LAYERS_PER_PASS``)
with the partial composite ``P`` of the pixel.

- ``P`` is read from the composite store, except in the first pass of a
  screen tile, where it is the clear value: RGBA 0 and depth 65535.
  ``P`` always counts as depth-tested.
- A layer item has colour ``expand(c')`` per channel, the 8-bit alpha
  ``a' `` for its transparency, its plane depth and its depth-test flag.
- An empty slot is a transparent item: RGBA 0, depth 65535, depth-tested.

Ordering
--------

The items form a stack, bottom first. ``P`` is placed first. Each layer is
then taken in submission order (slot 0 first), placed on top, and moved
down one place at a time while both it and the item below it are
depth-tested and the item below is strictly nearer (smaller depth). Equal
depths, or a layer with its test off, keep submission order: the later
item is on top.

The procedure settles every case, including mixed flags. For example, with
``P`` at depth 100, layer A (test off) and layer B (test on, depth 200),
the stack is ``P, A, B`` bottom to top: A stays above ``P`` because its
test is off, and B stops above A for the same reason.

Blend
-----

The stack is blended from the bottom with premultiplied over. For an upper
item ``U`` over a lower value ``D``::

   t = 255 - aU8
   out = min(1023, U + div255(D * t))       for R, G, B and A

where ``aU8`` is the layer's ``a'``, or ``A >> 2`` when ``U`` is the
partial composite. ``D`` and ``U`` are 10-bit channels.

With ``q = D*t + 128``, ``div255`` is ``(q + (q >> 8)) >> 8``, which equals
``(257*q) >> 16`` for every ``q >= 0``. The tile therefore computes each
channel as ``min(1023, ((U << 16) + 257*q) >> 16)``, a single sum in which
the rows of ``D*t`` can be registered anywhere.

The depth of the
new partial composite is the minimum of the depths of all items of the
pass, so the store keeps the nearest depth that has been blended into the
pixel. The clear value's 65535 never wins over a real depth.

Note that a later pass still sorts only against this one depth. Layers
must therefore be grouped into passes so that no layer of a later pass
lies between the layers of an earlier pass (see the interface
specification).

Output
------

The output pixel is the R, G and B of the partial composite after the
last pass of its screen tile.

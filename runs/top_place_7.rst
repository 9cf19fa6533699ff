Top, seventh placement: per-tile launch registers on gates sized for the tree
=============================================================================

Run: ``make top-synth``, ``make top-floorplan`` and ``make top-place`` at
four threads on commit 8d7e1cd, with the tile's placed views. The window
trunk keeps one set of launch registers per tile, fenced at the tile's west
edge by ``flow/scripts/feed_launch.tcl``, and the window and launch
registers are split among clock gates of their own. Load counts are read
through buffers and inverters, and on the synthesized netlist a clock gate
counts as ``ceil(registers / 24)`` loads of its enable, because the tree
step copies each gate once per group of at most 24 registers. The
placement has neither gate copies nor a tree, so its counts hold the
same rule only for the scan link.

Cause
-----

The sixth placement (runs/top_place_6.rst) put each tile's 977 launch
registers behind one gate, which the tree copies at least 41 times on one
enable copy. Each tile now has a span gate (337 registers, 505 at three
layers per pass) and one texel gate per slot (2 x 5 texels of 32 bits,
320 registers), each on its own copy of ``valid_delay[4]``. The window
registers stay on their four gates of 384.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - commit 8484a71 (two launch copies)
     - commit 8d7e1cd (launch set per tile)
   * - cells after synthesis (tiles and SRAMs included)
     - 100,680
     - 103,181
   * - flip-flops after synthesis
     - 27,173
     - 32,288
   * - clock gates after synthesis
     - 135
     - 149
   * - window trunk flip-flops, clock gates
     - 5,666, 18
     - 10,781, 32
   * - heaviest launch enable (synthesized, gate as ceil(n/24))
     - 15 (``launch_enable``)
     - 15 (``launch_enable``), 14 (``texel_enable``)
   * - flops over 31 loads (synthesized, same count)
     - 2
     - 3
   * - flops over 32 sinks at placement (``scripts/check_fanout.tcl``)
     - not placed
     - 3
   * - longest feed net at placement (bounding box)
     - not placed
     - 26.9 um
   * - worst setup slack at placement, ideal clocks
     - not placed
     - +91.0 ps, TNS 0

The fence report::

   tile              cells  flops   area_um2                     fence_um
   g_tile\[0\].u_tile   1967    982      401.7 (169.88 707.67) (179.23 795.15)
   g_tile\[7\].u_tile   1967    982      401.7 (169.94 14.04) (179.23 101.79)

The texel registers were then written one row at a time so that Icarus
elaborates them. Synthesis of that RTL gives the same 103,181 cells,
32,288 flops and 149 gates, and ``feed_launch.tcl`` writes the same fence
report for it at the start of global placement.

Every tile's 982 flops are found from its feed pins and its three gates
with their enable copies join its fence. Repair found 1,088 slew misses
and inserted 2,205 buffers in 1,067 nets. The placement reads 44%
utilization.

The three flops over 32 sinks at placement lie outside the window trunk::

    38      2  u_span_sequencer/issue_valid[0]$_DFF_P_/QN
    34      2  u_packet_decoder/state[2]$_DFF_P_/QN
    34      3  u_span_sequencer/d1_z_span[20]$_DFF_P_/QN

The last two stood at 33 on the synthesized top of commit 8484a71 already.
``issue_valid[0]`` drives the bank reader, whose RTL is unchanged, and reads
27 loads on a synthesis of commit 8484a71 and 37 on this one, all AND
gates inside the two slot readers. The logic mapping of the slot readers
moved (7,685 and 7,738 cells against 7,774 and 7,708), so that copy needs
room for the mapping's spread.

Survivor in the launch valid
----------------------------

``signoff run signoff/compositor.toml --only
lock,design,bench,mutants,coverage`` passes on commit 8d7e1cd, and tile 2's
``launch_valid`` stuck at 1 still survives::

   PASS  mutants      2 of 2 items passed, 836 s
   note: survivor 94 (control): rtl/window_trunk.sv:198: 'stream_rst_n[0] && valid_delay[4]' stuck at 1, in the logic of u_window_trunk.g_tile[2].launch_valid

 That register only reaches
``result_valid`` of tile 2, and at the top ``result_valid`` feeds nothing but
the collector's ``write_without_result`` assertion. The store's write enable
is ``result_we``, which also needs ``feed_lane_en``, and the sequencer drives
the lane enables low between issues. No port of the top changes, so the
top testbench, which sees the ports alone, cannot catch it.
``scripts/check_copies.sh`` now proves every tile's ``launch_valid`` equal to
tile 0's, and that proof fails on this mutant.

Not run or not shown
--------------------

- Setup at placement was read with placement parasitics and ideal clocks
  (+91.0 ps against +120.3 ps for one gate per tile in the sixth
  placement, which was made on commit a9fbf6c); the path was not traced. The tree, the route and sign-off
  were not run.
- The placement's check_setup lists 32,415 unconstrained endpoints, the scan
  enable pins of the flops. Earlier placements of the top list them as well
  (27,080 with two launch copies), and ``scripts/check_flow.tcl`` fails on
  them.
- ``issue_valid[0]`` needs a fourth copy or room in the bank reader before
  the fanout row can close.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from compositor_model import (
    CLEAR, Item, Layer, StreamBuilder, StreamError, channels, composite_pass, decode_stream, div255,
    identity_warp, layer_item, order_items, render_screen_tile, render_screen_tile_by_issue, source_fetch,
    source_texel,
)

failures = []


def check(description, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'}  {description}" + (f" ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(description)


def pixel_rgb(words, row, column):
    word = words[4 * row + column // 8]
    value = (word >> (30 * (column % 8))) & ((1 << 30) - 1)
    return value & 1023, (value >> 10) & 1023, (value >> 20) & 1023


def check_identity():
    builder = StreamBuilder(2)
    builder.frame_start()
    builder.set_layer(Layer(0, identity_warp(7, 3), 500 * 256, 0, 0, 255, True, 300, 200, image=5))
    tx, ty = 2, 1
    builder.screen_tile(tx, ty, [0], last=True)
    mismatches = 0
    for row in range(32):
        for column in range(32):
            texel = channels(source_texel(5, 32 * tx + column + 7, 32 * ty + row + 3))
            if pixel_rgb(builder.words, row, column) != tuple(4 * c + c // 64 for c in texel[:3]):
                mismatches += 1
    check("identity warp reproduces the source texels after the clear-over-layer blend", mismatches == 0,
          f"{mismatches} pixels differ")


def check_div255():
    wrong = [d for d in range(1024) if div255(d * 255) != d]
    check("div255(d * 255) = d for d from 0 to 1023", not wrong, f"first failure at {wrong[:1]}")
    wrong = [(c, o) for c in range(256) for o in range(256) if div255(c * o) != (2 * c * o + 255) // 510]
    check("div255(c * o) rounds to nearest for 8-bit c and o", not wrong, f"first failure at {wrong[:1]}")


def check_ordering():
    partial = Item((0, 0, 0, 0), 0, 100, True, "P")
    layer_a = Item((0, 0, 0, 0), 0, 50, False, "A")
    layer_b = Item((0, 0, 0, 0), 0, 200, True, "B")
    names = [item.name for item in order_items([partial, layer_a, layer_b])]
    check("P at 100, A with its test off, B at 200 gives P, A, B", names == ["P", "A", "B"], names)

    near = Item((0, 0, 0, 0), 0, 100, True, "near")
    far = Item((0, 0, 0, 0), 0, 300, True, "far")
    tie = Item((0, 0, 0, 0), 0, 100, True, "tie")
    names = [item.name for item in order_items([partial, near, far, tie])]
    check("a farther layer moves below nearer items and a tie keeps submission order",
          names == ["far", "P", "near", "tie"], names)


def check_nearest_depth():
    pass_zero = [layer_item((0, 0, 0, 0), 255, 300, True), layer_item((40, 30, 20, 90), 255, 100, True)]
    after_zero = composite_pass(CLEAR, pass_zero)
    after_one = composite_pass(after_zero, [layer_item((10, 10, 10, 200), 255, 200, True)])
    check("the partial composite keeps the nearest depth across passes",
          (after_zero[4], after_one[4]) == (100, 100), (after_zero[4], after_one[4]))

    transparent = composite_pass(CLEAR, [layer_item((0, 0, 0, 0), 0, 4000, False)])
    check("the clear depth never wins over a transparent layer's depth", transparent[4] == 4000, transparent)


def four_layer_stream(layers_per_pass):
    builder = StreamBuilder(layers_per_pass)
    builder.frame_start()
    builder.set_layer(Layer(0, identity_warp(-5.25, 3.5), 400 * 256, 3, 0, 255, True, 150, 80, image=1))
    builder.set_layer(Layer(1, identity_warp(2.625, -8.75, 0.9, 1.1), 300 * 256, 0, 2, 200, True, 120, 120, image=2))
    builder.set_layer(Layer(2, identity_warp(9.5, 1.25), 350 * 256, -4, 0, 150, False, 90, 70, image=3))
    builder.set_layer(Layer(3, identity_warp(30.5, 20.125, 1.6, 0.5), 100 * 256, 0, 0, 128, True, 200, 100, image=4))
    builder.screen_tile(0, 0, [0, 1, 2, 3])
    builder.screen_tile(1, 0, [0, 1, 2, 3])
    builder.screen_tile(2, 0, [3, 2])
    builder.screen_tile(3, 0, [0, 1, 2, 3], last=True)
    return builder


def check_stream():
    for layers_per_pass in (2, 3):
        builder = four_layer_stream(layers_per_pass)
        try:
            words, _ = decode_stream(builder.beats, layers_per_pass)
            detail = "words differ"
        except StreamError as error:
            words, detail = None, str(error)
        check(f"the stream alone reproduces the model's words with {layers_per_pass} layers per pass",
              words == builder.words, detail)


def check_issue():
    builder = four_layer_stream(2)
    detail = "pixels differ"
    equal = True

    def fetch_for(p, s, slot):
        return source_fetch(slot.layer, slot.band)

    for tile in builder.tiles:
        direct = render_screen_tile(tile, fetch_for)
        try:
            issued, _ = render_screen_tile_by_issue(tile, fetch_for, 2)
        except ValueError as error:
            issued, detail = None, str(error)
        equal = equal and direct == issued
    check("span issues through the tile arithmetic match the pixel model", equal, detail)


def main():
    check_identity()
    check_div255()
    check_ordering()
    check_nearest_depth()
    check_stream()
    check_issue()
    if failures:
        print(f"{len(failures)} check(s) failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()

from dataclasses import dataclass, field

MARKER = 0x00FFFFFF
KIND_FRAME_START = 1
KIND_LAYER = 2
KIND_SCREEN_TILE = 3

TILE_PIXELS = 32
SPAN_PIXELS = 8
SPANS_PER_ROW = 4
WORDS_PER_TILE = 128
SEGMENT_TEXELS = 16
BAND_ROWS = 64
BAND_SEGMENTS = 4
ENTRIES = 6
ENTRY_BITS = 72
ENTRY_OFFSET = 24

CLEAR_DEPTH = 65535
CLEAR = (0, 0, 0, 0, CLEAR_DEPTH)

MARK_TILE_START = 240
MARK_FRAME_START = 241
MARK_FRAME_LAST = 242


def clamp(value, low, high):
    return max(low, min(high, value))


def div255(product):
    rounded = product + 128
    return (rounded + (rounded >> 8)) >> 8


def expand(channel):
    return (channel << 2) | (channel >> 6)


def lerp(a, b, weight):
    return (a * (32 - weight) + b * weight + 16) >> 5


def to_field(value, width):
    assert -(1 << width) < value < (1 << width), (value, width)
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def channels(texel):
    return tuple((texel >> (8 * c)) & 0xFF for c in range(4))


def make_texel(red, green, blue, alpha):
    return red | (green << 8) | (blue << 16) | (alpha << 24)


# source images

def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x7FEB352D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x846CA68B) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def source_texel(image, column, row):
    region = mix32(image * 0x9E3779B1 + (column >> 3) * 0x85EBCA6B + (row >> 3) * 0xC2B2AE35 + 0x1234567)
    noise = mix32(mix32(image * 0x27D4EB2F + column) ^ (row * 0x165667B1))
    kind = region & 7
    if kind < 2:
        return 0
    if kind < 5:
        alpha = 255
    else:
        alpha = 1 + ((region >> 8) + (noise >> 24)) % 254
    red = ((noise & 0xFF) * (alpha + 1)) >> 8
    green = (((noise >> 8) & 0xFF) * (alpha + 1)) >> 8
    blue = (((noise >> 16) & 0xFF) * (alpha + 1)) >> 8
    return make_texel(red, green, blue, alpha)


# configuration

@dataclass(frozen=True)
class Layer:
    index: int
    coefficients: tuple
    z0: int
    zx: int
    zy: int
    opacity: int
    test: bool
    width: int
    height: int
    image: int = 0

    def inside(self, column, row):
        return 0 <= column < self.width and 0 <= row < self.height


@dataclass(frozen=True)
class Band:
    vy: int
    vn: int
    vk: int
    vm: int
    uy: int = 0
    un: int = 0
    uk: int = 0
    um: int = 0

    def contains(self, column, row):
        segment = column >> 4
        return self.vy <= row < self.vy + self.vn and self.vk <= segment < self.vk + self.vm


def identity_warp(offset_x=0, offset_y=0, step_x=1.0, step_y=1.0):
    return (round(65536 * step_x), 0, round(65536 * offset_x),
            0, round(65536 * step_y), round(65536 * offset_y),
            0, 0, 65536)


# homography anchors and stepping

def anchor(coefficients, px, py):
    a, b, c, d, e, f, g, h, i = coefficients
    w = g * px + h * py + i
    if not (1 << 15) <= w < (1 << 17):
        return None
    reciprocal = (1 << 33) // w
    x = clamp(a * px + b * py + c, -(1 << 29), (1 << 29) - 1)
    y = clamp(d * px + e * py + f, -(1 << 29), (1 << 29) - 1)
    sx = clamp((x * reciprocal) >> 25, -(1 << 20), (1 << 20) - 1)
    sy = clamp((y * reciprocal) >> 25, -(1 << 20), (1 << 20) - 1)
    return sx, sy


@dataclass(frozen=True)
class RowSetup:
    sx: int
    sy: int
    dx: int
    dy: int

    def at(self, k):
        return self.sx + k * self.dx, self.sy + k * self.dy


def row_setup(layer, tx, py):
    left = anchor(layer.coefficients, TILE_PIXELS * tx, py)
    right = anchor(layer.coefficients, TILE_PIXELS * tx + TILE_PIXELS, py)
    if left is None or right is None:
        return None
    return RowSetup(left[0], left[1], (right[0] - left[0]) >> 5, (right[1] - left[1]) >> 5)


def plane_value(layer, px, py):
    return layer.z0 + layer.zx * px + layer.zy * py


def plane_depth(z):
    return clamp(z >> 8, 0, 65535)


# filter and items

def bilinear(fetch, x, y):
    column = x >> 8
    row = y >> 8
    wx = (x >> 3) & 31
    wy = (y >> 3) & 31
    t00 = channels(fetch(column, row))
    t01 = channels(fetch(column + 1, row))
    t10 = channels(fetch(column, row + 1))
    t11 = channels(fetch(column + 1, row + 1))
    return tuple(lerp(lerp(t00[c], t01[c], wx), lerp(t10[c], t11[c], wx), wy) for c in range(4))


@dataclass(frozen=True)
class Item:
    colour: tuple
    alpha8: int
    depth: int
    test: bool
    name: str = ""


EMPTY_ITEM = Item((0, 0, 0, 0), 0, CLEAR_DEPTH, True, "empty")


def layer_item(filtered, opacity, depth, test, name="layer"):
    scaled = tuple(div255(c * opacity) for c in filtered)
    return Item(tuple(expand(c) for c in scaled), scaled[3], depth, bool(test), name)


def partial_item(partial):
    red, green, blue, alpha, depth = partial
    return Item((red, green, blue, alpha), alpha >> 2, depth, True, "partial")


def order_items(items):
    stack = []
    for item in items:
        position = len(stack)
        stack.append(item)
        while position > 0:
            below = stack[position - 1]
            if not (item.test and below.test and below.depth < item.depth):
                break
            stack[position - 1] = item
            stack[position] = below
            position -= 1
    return stack


def blend(stack):
    lower = stack[0].colour
    for upper in stack[1:]:
        transparency = 255 - upper.alpha8
        lower = tuple(min(1023, u + div255(d * transparency)) for u, d in zip(upper.colour, lower))
    return lower


def composite_pass(partial, layer_items):
    items = [partial_item(partial)] + list(layer_items)
    colour = blend(order_items(items))
    depth = min(item.depth for item in items)
    return colour + (depth,)


def pack_partial(partial):
    red, green, blue, alpha, depth = partial
    return red | (green << 10) | (blue << 20) | (alpha << 30) | (depth << 40)


def unpack_partial(value):
    return tuple((value >> (10 * c)) & 1023 for c in range(4)) + ((value >> 40) & 0xFFFF,)


# screen tiles

@dataclass
class PassSlot:
    layer: Layer
    band: Band


@dataclass
class ScreenTile:
    tx: int
    ty: int
    last: bool
    passes: list
    frame_start: bool = False
    halves: list = field(default_factory=list)

    @property
    def count(self):
        return sum(1 for slots in self.passes for slot in slots if slot is not None)


def band_fetch(layer, band, texel_at):
    def fetch(column, row):
        if layer.inside(column, row) and band.contains(column, row):
            return texel_at(column, row)
        return 0
    return fetch


def source_fetch(layer, band):
    return band_fetch(layer, band, lambda column, row: source_texel(layer.image, column, row))


def render_pass(partials, tx, ty, slots, fetches):
    result = []
    setups = [None if slot is None else [row_setup(slot.layer, tx, TILE_PIXELS * ty + r) for r in range(TILE_PIXELS)]
              for slot in slots]
    for r in range(TILE_PIXELS):
        py = TILE_PIXELS * ty + r
        for k in range(TILE_PIXELS):
            px = TILE_PIXELS * tx + k
            items = []
            for s, slot in enumerate(slots):
                if slot is None:
                    items.append(EMPTY_ITEM)
                    continue
                layer = slot.layer
                setup = setups[s][r]
                if setup is None:
                    filtered = (0, 0, 0, 0)
                else:
                    x, y = setup.at(k)
                    filtered = bilinear(fetches[s], x, y)
                depth = plane_depth(plane_value(layer, px, py))
                items.append(layer_item(filtered, layer.opacity, depth, layer.test))
            result.append(composite_pass(partials[r * TILE_PIXELS + k], items))
    return result


def render_screen_tile(tile, fetch_for):
    partials = [CLEAR] * (TILE_PIXELS * TILE_PIXELS)
    for p, slots in enumerate(tile.passes):
        fetches = [None if slot is None else fetch_for(p, s, slot) for s, slot in enumerate(slots)]
        partials = render_pass(partials, tile.tx, tile.ty, slots, fetches)
    return partials


def output_words(partials, frame_start, last):
    words = []
    for row in range(TILE_PIXELS):
        for span in range(SPANS_PER_ROW):
            word = 0
            for lane in range(SPAN_PIXELS):
                red, green, blue, _, _ = partials[row * TILE_PIXELS + span * SPAN_PIXELS + lane]
                word |= (red | (green << 10) | (blue << 20)) << (30 * lane)
            if row == 0 and span == 0:
                word |= 1 << MARK_TILE_START
                if frame_start:
                    word |= 1 << MARK_FRAME_START
            if row == TILE_PIXELS - 1 and span == SPANS_PER_ROW - 1 and last:
                word |= 1 << MARK_FRAME_LAST
            words.append(word)
    return words


# stream beats

def header_beat(kind, payload=0):
    assert payload < (1 << 476)
    return (MARKER << 480) | (kind << 476) | payload


def frame_start_beat():
    return header_beat(KIND_FRAME_START)


def layer_header_beat(layer):
    payload = layer.index
    for k, coefficient in enumerate(layer.coefficients):
        payload |= to_field(coefficient, 32) << (8 + 32 * k)
    payload |= to_field(layer.z0, 32) << 296
    payload |= to_field(layer.zx, 16) << 328
    payload |= to_field(layer.zy, 16) << 344
    payload |= layer.opacity << 360
    payload |= int(layer.test) << 368
    payload |= to_field(layer.width, 13) << 369
    payload |= to_field(layer.height, 13) << 382
    return header_beat(KIND_LAYER, payload)


def decode_layer_header(beat):
    coefficients = tuple(to_signed(beat >> (8 + 32 * k), 32) for k in range(9))
    width = (beat >> 369) & 0x1FFF
    height = (beat >> 382) & 0x1FFF
    return Layer(index=beat & 3,
                 coefficients=coefficients,
                 z0=to_signed(beat >> 296, 32),
                 zx=to_signed(beat >> 328, 16),
                 zy=to_signed(beat >> 344, 16),
                 opacity=(beat >> 360) & 0xFF,
                 test=bool((beat >> 368) & 1),
                 width=width,
                 height=height)


def entry_value(index, band):
    value = index
    value |= to_field(band.vy, 13) << 2
    value |= to_field(band.vn, 7) << 15
    value |= to_field(band.vk, 10) << 22
    value |= to_field(band.vm, 3) << 32
    value |= to_field(band.uy, 13) << 35
    value |= to_field(band.un, 7) << 48
    value |= to_field(band.uk, 10) << 55
    value |= to_field(band.um, 3) << 65
    return value


def decode_entry(value):
    band = Band(vy=to_signed(value >> 2, 13), vn=(value >> 15) & 0x7F,
                vk=to_signed(value >> 22, 10), vm=(value >> 32) & 7,
                uy=to_signed(value >> 35, 13), un=(value >> 48) & 0x7F,
                uk=to_signed(value >> 55, 10), um=(value >> 65) & 7)
    return value & 3, band


def entry_index(position, layers_per_pass):
    return 3 * (position // layers_per_pass) + position % layers_per_pass


def screen_tile_beat(tx, ty, count, last, entries):
    payload = to_field(tx, 7) | (to_field(ty, 7) << 7) | (count << 14) | (int(last) << 17)
    for e, value in entries.items():
        assert 0 <= e < ENTRIES
        payload |= value << (ENTRY_OFFSET + ENTRY_BITS * e)
    return header_beat(KIND_SCREEN_TILE, payload)


def interleave_rows(slot_rows):
    # row r of every slot in slot order, then row r + 1, so that a pass's
    # bank writes spread over the banks of all its slots
    beats = []
    for index in range(max((len(rows) for rows in slot_rows), default=0)):
        for rows in slot_rows:
            if index < len(rows):
                beats += rows[index]
    return beats


def texel_beat(texels):
    beat = 0
    for t, texel in enumerate(texels):
        beat |= texel << (32 * t)
    return beat


def beat_texels(beat):
    return [(beat >> (32 * t)) & 0xFFFFFFFF for t in range(SEGMENT_TEXELS)]


def is_header(beat):
    return (beat >> 480) == MARKER


# band rectangle from the footprint

NO_BAND = Band(vy=-1, vn=1, vk=-1, vm=1, uy=-1, un=0, uk=-1, um=0)


def footprint(layer, tx, ty):
    columns = []
    rows = []
    for r in range(TILE_PIXELS):
        setup = row_setup(layer, tx, TILE_PIXELS * ty + r)
        if setup is None:
            continue
        for k in (0, TILE_PIXELS - 1):
            x, y = setup.at(k)
            columns.append(x >> 8)
            rows.append(y >> 8)
    if not columns:
        return None
    return min(columns), max(columns) + 1, min(rows), max(rows) + 1


def band_rectangle(layer, tx, ty):
    area = footprint(layer, tx, ty)
    if area is None:
        return None
    left = max(0, area[0])
    right = min(layer.width - 1, area[1])
    top = max(0, area[2])
    bottom = min(layer.height - 1, area[3])
    if left > right or top > bottom:
        return None
    first = left >> 4
    return top, min(BAND_ROWS, bottom - top + 1), first, min(BAND_SEGMENTS, (right >> 4) - first + 1)


def segment_texels(layer, segment, row):
    texels = []
    for t in range(SEGMENT_TEXELS):
        column = SEGMENT_TEXELS * segment + t
        texels.append(source_texel(layer.image, column, row) if layer.inside(column, row) else 0)
    return texels


def buffer_cell(half, slot, column_segment, row):
    return half, slot, row % BAND_ROWS, column_segment % BAND_SEGMENTS


class StreamBuilder:
    def __init__(self, layers_per_pass=2):
        self.layers_per_pass = layers_per_pass
        self.beats = []
        self.words = []
        self.tiles = []
        self.layers = {}
        self.pass_count = 0
        self.resident = {}
        self.frame_pending = False

    def raw(self, beat):
        self.beats.append(beat)

    def frame_start(self):
        self.beats.append(frame_start_beat())
        self.frame_pending = True

    def set_layer(self, layer):
        self.layers[layer.index] = layer
        self.beats.append(layer_header_beat(layer))

    def plan_band(self, layer, tx, ty, half, slot):
        rectangle = band_rectangle(layer, tx, ty)
        if rectangle is None:
            return NO_BAND, []
        vy, vn, vk, vm = rectangle
        missing = []
        for row in range(vy, vy + vn):
            for segment in range(vk, vk + vm):
                key = (layer.image, layer.width, row, segment)
                if self.resident.get(buffer_cell(half, slot, segment, row)) != key:
                    missing.append((row, segment))
        if not missing:
            return Band(vy, vn, vk, vm, vy, 0, vk, 0), []
        uy = min(row for row, _ in missing)
        uk = min(segment for _, segment in missing)
        un = max(row for row, _ in missing) - uy + 1
        um = max(segment for _, segment in missing) - uk + 1
        rows = []
        for row in range(uy, uy + un):
            beats = []
            for segment in range(uk, uk + um):
                beats.append(texel_beat(segment_texels(layer, segment, row)))
                self.resident[buffer_cell(half, slot, segment, row)] = (layer.image, layer.width, row, segment)
            rows.append(beats)
        return Band(vy, vn, vk, vm, uy, un, uk, um), rows

    def screen_tile(self, tx, ty, order, last=False):
        count = len(order)
        assert 1 <= count <= 4
        n = self.layers_per_pass
        passes = []
        halves = []
        entries = {}
        texel_beats = []
        for p in range((count + n - 1) // n):
            half = self.pass_count % 2
            self.pass_count += 1
            halves.append(half)
            slots = []
            slot_rows = []
            for s in range(n):
                position = p * n + s
                if position >= count:
                    slots.append(None)
                    continue
                layer = self.layers[order[position]]
                band, rows = self.plan_band(layer, tx, ty, half, s)
                slots.append(PassSlot(layer, band))
                slot_rows.append(rows)
                entries[entry_index(position, n)] = entry_value(layer.index, band)
            texel_beats += interleave_rows(slot_rows)
            passes.append(slots)
        tile = ScreenTile(tx, ty, last, passes, self.frame_pending, halves)
        self.frame_pending = False
        self.beats.append(screen_tile_beat(tx, ty, count, last, entries))
        self.beats += texel_beats
        partials = render_screen_tile(tile, lambda p, s, slot: source_fetch(slot.layer, slot.band))
        self.words += output_words(partials, tile.frame_start, last)
        self.tiles.append(tile)
        return tile


# stream decoder with a layer buffer, an independent path to the output words

class StreamError(Exception):
    pass


def decode_stream(beats, layers_per_pass=2):
    n = layers_per_pass
    started = False
    frame_pending = False
    configuration = {}
    buffer = {}
    pass_count = 0
    words = []
    tiles = []
    position = 0
    while position < len(beats):
        beat = beats[position]
        position += 1
        header = is_header(beat)
        kind = (beat >> 476) & 0xF
        if not started:
            if header and kind == KIND_FRAME_START:
                started = True
                frame_pending = True
            continue
        if not header:
            raise StreamError(f"texel beat {position - 1} outside a screen tile")
        if kind == KIND_FRAME_START:
            frame_pending = True
        elif kind == KIND_LAYER:
            layer = decode_layer_header(beat)
            configuration[layer.index] = layer
        elif kind == KIND_SCREEN_TILE:
            tx = beat & 0x7F
            ty = (beat >> 7) & 0x7F
            count = (beat >> 14) & 7
            last = bool((beat >> 17) & 1)
            if not 1 <= count <= 4:
                raise StreamError(f"screen tile with {count} layers")
            passes = []
            halves = []
            for p in range((count + n - 1) // n):
                halves.append(pass_count % 2)
                pass_count += 1
                slots = []
                for s in range(n):
                    if p * n + s >= count:
                        slots.append(None)
                        continue
                    value = (beat >> (ENTRY_OFFSET + ENTRY_BITS * (3 * p + s))) & ((1 << ENTRY_BITS) - 1)
                    index, band = decode_entry(value)
                    if value >> 68:
                        raise StreamError("entry bits 71:68 not zero")
                    if index not in configuration:
                        raise StreamError(f"layer {index} not configured")
                    if not (1 <= band.vn <= BAND_ROWS and 1 <= band.vm <= BAND_SEGMENTS):
                        raise StreamError(f"band size {band}")
                    if band.un and band.um:
                        inside = (band.vy <= band.uy and band.uy + band.un <= band.vy + band.vn
                                  and band.vk <= band.uk and band.uk + band.um <= band.vk + band.vm)
                        if not inside:
                            raise StreamError(f"update outside the band {band}")
                    slots.append(PassSlot(configuration[index], band))
                passes.append(slots)
            for p, slots in enumerate(passes):
                sent = [slot.band if slot is not None and slot.band.un and slot.band.um else None for slot in slots]
                rows = max([band.un for band in sent if band is not None], default=0)
                for index in range(rows):
                    for s, band in enumerate(sent):
                        if band is None or index >= band.un:
                            continue
                        row = band.uy + index
                        for segment in range(band.uk, band.uk + band.um):
                            if position >= len(beats):
                                raise StreamError("stream ends inside a screen tile")
                            data = beats[position]
                            position += 1
                            if is_header(data):
                                raise StreamError(f"header in place of texel beat {position - 1}")
                            buffer[buffer_cell(halves[p], s, segment, row)] = (row, segment, beat_texels(data))
            tile = ScreenTile(tx, ty, last, passes, frame_pending, halves)
            frame_pending = False

            def fetch_for(p, s, slot, halves=halves):
                def texel_at(column, row):
                    segment = column >> 4
                    cell = buffer.get(buffer_cell(halves[p], s, segment, row))
                    if cell is None or cell[0] != row or cell[1] != segment:
                        raise StreamError(f"texel ({column}, {row}) of layer {slot.layer.index} not in the layer buffer")
                    return cell[2][column & 15]
                return band_fetch(slot.layer, slot.band, texel_at)

            partials = render_screen_tile(tile, fetch_for)
            words += output_words(partials, tile.frame_start, last)
            tiles.append(tile)
    return words, tiles


# compositor tile

@dataclass
class Feed:
    valid: bool = False
    lane_en: bool = False
    first_pass: bool = False
    slot_en: list = field(default_factory=list)
    x0: list = field(default_factory=list)
    dx: list = field(default_factory=list)
    y0: list = field(default_factory=list)
    dy: list = field(default_factory=list)
    z0: list = field(default_factory=list)
    dz: list = field(default_factory=list)
    base: list = field(default_factory=list)
    alpha: list = field(default_factory=list)
    test: list = field(default_factory=list)
    texel: list = field(default_factory=list)
    comp: int = 0

    @classmethod
    def idle(cls, layers_per_pass):
        n = layers_per_pass
        return cls(slot_en=[False] * n, x0=[0] * n, dx=[0] * n, y0=[0] * n, dy=[0] * n, z0=[0] * n,
                   dz=[0] * n, base=[0] * n, alpha=[0] * n, test=[False] * n,
                   texel=[[[0] * 5 for _ in range(2)] for _ in range(n)])


FEED_FIELDS = (
    ("slot_en", 1), ("x0", 24), ("dx", 22), ("y0", 24), ("dy", 22), ("z0", 34),
    ("dz", 16), ("base", 16), ("alpha", 8), ("test", 1),
)


def feed_bits(feed, reset_n, lane_id, layers_per_pass):
    n = layers_per_pass
    value = int(reset_n)
    value = (value << 3) | lane_id
    for flag in (feed.valid, feed.lane_en, feed.first_pass):
        value = (value << 1) | int(flag)
    for name, width in FEED_FIELDS:
        packed = 0
        for s in range(n):
            packed |= to_field(int(getattr(feed, name)[s]), width) << (width * s)
        value = (value << (width * n)) | packed
    packed = 0
    for s in range(n):
        for row in range(2):
            for j in range(5):
                packed |= feed.texel[s][row][j] << (32 * ((s * 2 + row) * 5 + j))
    value = (value << (n * 2 * 5 * 32)) | packed
    value = (value << 56) | feed.comp
    return value


def feed_width(layers_per_pass):
    return 7 + layers_per_pass * (sum(width for _, width in FEED_FIELDS) + 2 * 5 * 32) + 56


def tile_sample(feed, lane_id, s):
    x = feed.x0[s] + lane_id * feed.dx[s]
    y = feed.y0[s] + lane_id * feed.dy[s]
    offset = (x >> 8) - (feed.base[s] + lane_id)
    window = feed.texel[s]
    if not 0 <= offset <= 3:
        if any(texel for row in window for texel in row):
            return None
        return (0, 0, 0, 0)
    wx = (x >> 3) & 31
    wy = (y >> 3) & 31
    t00 = channels(window[0][offset])
    t01 = channels(window[0][offset + 1])
    t10 = channels(window[1][offset])
    t11 = channels(window[1][offset + 1])
    return tuple(lerp(lerp(t00[c], t01[c], wx), lerp(t10[c], t11[c], wx), wy) for c in range(4))


def tile_result(feed, lane_id, layers_per_pass):
    items = []
    for s in range(layers_per_pass):
        if not feed.slot_en[s]:
            items.append(EMPTY_ITEM)
            continue
        filtered = tile_sample(feed, lane_id, s)
        if filtered is None:
            return None
        depth = plane_depth(feed.z0[s] + lane_id * feed.dz[s])
        items.append(layer_item(filtered, feed.alpha[s], depth, feed.test[s]))
    partial = CLEAR if feed.first_pass else unpack_partial(feed.comp)
    return pack_partial(composite_pass(partial, items))


# span issue, as the sequencer does it

def span_issues(lane_columns):
    unserved = list(range(SPAN_PIXELS))
    issues = []
    while unserved:
        j = unserved[0]
        k = unserved[-1]
        windows = {}
        for s, lanes in lane_columns.items():
            base = max(lanes[j][0] - j - 3, min(lanes[j][0] - j, lanes[k][0] - k))
            windows[s] = (base, lanes[j][1])
        served = [i for i in unserved
                  if all(0 <= lanes[i][0] - windows[s][0] - i <= 3 and lanes[i][1] == windows[s][1]
                         for s, lanes in lane_columns.items())]
        issues.append((windows, served))
        unserved = [i for i in unserved if i not in served]
    return issues


def render_screen_tile_by_issue(tile, fetch_for, layers_per_pass):
    n = layers_per_pass
    partials = [CLEAR] * (TILE_PIXELS * TILE_PIXELS)
    issue_count = 0
    for p, slots in enumerate(tile.passes):
        fetches = [None if slot is None else fetch_for(p, s, slot) for s, slot in enumerate(slots)]
        updated = list(partials)
        for r in range(TILE_PIXELS):
            py = TILE_PIXELS * tile.ty + r
            setups = [None if slot is None else row_setup(slot.layer, tile.tx, py) for slot in slots]
            for span in range(SPANS_PER_ROW):
                first_k = SPAN_PIXELS * span
                lane_columns = {}
                for s, setup in enumerate(setups):
                    if setup is not None:
                        lane_columns[s] = [tuple(v >> 8 for v in setup.at(first_k + i)) for i in range(SPAN_PIXELS)]
                for windows, served in span_issues(lane_columns):
                    issue_count += 1
                    feed = Feed.idle(n)
                    feed.valid = True
                    feed.first_pass = p == 0
                    for s, slot in enumerate(slots):
                        if slot is None:
                            continue
                        layer = slot.layer
                        feed.slot_en[s] = True
                        feed.alpha[s] = layer.opacity
                        feed.test[s] = layer.test
                        feed.z0[s] = plane_value(layer, TILE_PIXELS * tile.tx + first_k, py)
                        feed.dz[s] = layer.zx
                        if setups[s] is None:
                            continue
                        feed.x0[s], feed.y0[s] = setups[s].at(first_k)
                        feed.dx[s] = setups[s].dx
                        feed.dy[s] = setups[s].dy
                        feed.base[s] = windows[s][0]
                    for lane in served:
                        window_feed = Feed(**{**feed.__dict__})
                        window_feed.texel = [
                            [[fetches[s](windows[s][0] + lane + j, windows[s][1] + v) for j in range(5)] for v in range(2)]
                            if s in windows else [[0] * 5 for _ in range(2)]
                            for s in range(n)]
                        address = r * TILE_PIXELS + first_k + lane
                        window_feed.comp = pack_partial(partials[address])
                        value = tile_result(window_feed, lane, n)
                        if value is None:
                            raise ValueError(f"lane {lane} of span {span}, row {r} has no footprint in its window")
                        updated[address] = unpack_partial(value)
        partials = updated
    return partials, issue_count

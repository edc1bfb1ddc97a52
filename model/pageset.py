# ============================================================================
# pageset.py : generator of the reference page set
# ============================================================================

import numpy as np

from .dcmp_format import PAGE_SIZE


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

def smooth_field(rng, height, width, cells, channels):
    """Bilinear interpolation of a random grid of cells x cells."""
    grid = rng.random((cells + 1, cells + 1, channels))
    y = np.arange(height) * cells / height
    x = np.arange(width) * cells / width
    y0 = np.floor(y).astype(int)
    x0 = np.floor(x).astype(int)
    fy = (y - y0)[:, None, None]
    fx = (x - x0)[None, :, None]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def detail_tile(rng, size, channels, kind):
    """A small tile of repeated surface detail."""
    if kind == "bricks":
        tile = np.full((size, size, channels), 0.55)
        tile[::size // 4, :, :] = 0.15
        half = size // 2
        tile[: size // 2, ::half, :] = 0.15
        tile[size // 2:, half // 2::half, :] = 0.15
        tile += rng.normal(0, 0.08, tile.shape)
    elif kind == "weave":
        yy, xx = np.mgrid[0:size, 0:size]
        phase = 2 * np.pi / size
        wave = 0.5 + 0.35 * np.sin(phase * (xx + yy)) * np.cos(phase * (xx - yy))
        tile = np.repeat(wave[:, :, None], channels, axis=2)
        tile += rng.normal(0, 0.05, tile.shape)
    else:
        tile = rng.random((size, size, channels))
    return np.clip(tile, 0, 1)


def compose(rng, height, width, channels, settings):
    """Gradient, repeated detail, noise and flat padding, values 0 to 255."""
    base = smooth_field(rng, height, width, settings["cells"], channels)
    tint = rng.random(channels)
    image = base * settings["gradient"] + tint * (1 - settings["gradient"])
    if settings["detail"]:
        tile = detail_tile(rng, settings["tile"], channels, settings["detail_kind"])
        reps = (height // settings["tile"] + 1, width // settings["tile"] + 1, 1)
        detail = np.tile(tile, reps)[:height, :width]
        image = image * (1 - settings["detail"]) + detail * settings["detail"]
    image = image + rng.normal(0, settings["noise"], image.shape)
    image = np.clip(image, 0, 1) * 255
    step = settings["quant"]
    image = np.round(image / step) * step
    for _ in range(settings["flat_rects"]):
        rect_height = int(rng.integers(height // 8, height // 2))
        rect_width = int(rng.integers(width // 8, width // 2))
        top = int(rng.integers(0, height - rect_height))
        left = int(rng.integers(0, width - rect_width))
        image[top:top + rect_height, left:left + rect_width] = np.round(rng.random(channels) * 255)
    return np.clip(image, 0, 255)


def to_blocks(image):
    height, width, channels = image.shape
    blocks = image.reshape(height // 4, 4, width // 4, 4, channels)
    return blocks.transpose(0, 2, 1, 3, 4).reshape(-1, 16, channels)


# ----------------------------------------------------------------------------
# Block formats
# ----------------------------------------------------------------------------

def rgb565(color):
    r = np.round(color[..., 0] * 31 / 255).astype(np.int64)
    g = np.round(color[..., 1] * 63 / 255).astype(np.int64)
    b = np.round(color[..., 2] * 31 / 255).astype(np.int64)
    return (r << 11) | (g << 5) | b


def expand565(value):
    r = (value >> 11) & 31
    g = (value >> 5) & 63
    b = value & 31
    channels = [(r << 3) | (r >> 2), (g << 2) | (g >> 4), (b << 3) | (b >> 2)]
    return np.stack(channels, axis=-1).astype(float)


def bc1_palette(c0, c1):
    e0 = expand565(c0)
    e1 = expand565(c1)
    return np.stack([e0, e1, (2 * e0 + e1) / 3, (e0 + 2 * e1) / 3], axis=-2)


def bc1_encode_blocks(blocks):
    """BC1 blocks, bounding-box endpoints, four-colour mode."""
    c0 = rgb565(blocks.max(1))
    c1 = rgb565(blocks.min(1))
    swap = c0 < c1
    c0, c1 = np.where(swap, c1, c0), np.where(swap, c0, c1)
    palette = bc1_palette(c0, c1)
    distance = ((blocks[:, :, None, :] - palette[:, None, :, :]) ** 2).sum(-1)
    index = distance.argmin(-1).astype(np.int64)
    index[c0 == c1] = 0
    words = (index << (2 * np.arange(16))).sum(1)
    out = np.zeros((len(blocks), 8), dtype=np.uint8)
    for k in range(2):
        out[:, k] = (c0 >> (8 * k)) & 255
        out[:, 2 + k] = (c1 >> (8 * k)) & 255
    for k in range(4):
        out[:, 4 + k] = (words >> (8 * k)) & 255
    return out


def bc1_decode_blocks(encoded):
    raw = encoded.astype(np.int64)
    c0 = raw[:, 0] | (raw[:, 1] << 8)
    c1 = raw[:, 2] | (raw[:, 3] << 8)
    words = raw[:, 4] | (raw[:, 5] << 8) | (raw[:, 6] << 16) | (raw[:, 7] << 24)
    index = (words[:, None] >> (2 * np.arange(16))) & 3
    return np.take_along_axis(bc1_palette(c0, c1), index[:, :, None], 1)


def bc4_encode_channel(channel):
    """BC4 halves (eight-value mode) of one channel, blocks x 16 texels."""
    e0 = np.round(channel.max(1)).astype(np.int64)
    e1 = np.round(channel.min(1)).astype(np.int64)
    levels = bc4_levels(e0, e1)
    index = np.abs(channel[:, :, None] - levels[:, None, :]).argmin(-1).astype(np.int64)
    index[e0 == e1] = 0
    bits = (index << (3 * np.arange(16))).sum(1)
    out = np.zeros((len(channel), 8), dtype=np.uint8)
    out[:, 0] = e0
    out[:, 1] = e1
    for k in range(6):
        out[:, 2 + k] = (bits >> (8 * k)) & 255
    return out


def bc4_levels(e0, e1):
    e0 = e0.astype(float)
    e1 = e1.astype(float)
    return np.stack([e0, e1] + [((7 - k) * e0 + k * e1) / 7 for k in range(1, 7)], axis=1)


def bc4_decode_channel(encoded):
    raw = encoded.astype(np.int64)
    bits = np.zeros(len(raw), dtype=np.int64)
    for k in range(6):
        bits |= raw[:, 2 + k] << (8 * k)
    index = (bits[:, None] >> (3 * np.arange(16))) & 7
    return np.take_along_axis(bc4_levels(raw[:, 0], raw[:, 1]), index, 1)


def bc5_encode_blocks(blocks):
    return np.concatenate([bc4_encode_channel(blocks[:, :, 0]),
                           bc4_encode_channel(blocks[:, :, 1])], axis=1)


def bc5_decode_blocks(encoded):
    return np.stack([bc4_decode_channel(encoded[:, :8]),
                     bc4_decode_channel(encoded[:, 8:])], axis=-1)


BC7_WEIGHTS = np.array([0, 4, 9, 13, 17, 21, 26, 30, 34, 38, 43, 47, 51, 55, 60, 64])


def bc7_encode_blocks(blocks):
    """BC7 mode 6 blocks: RGBA endpoints of 7 bits and a p-bit, 4-bit indices."""
    low = np.clip(np.round(blocks.min(1) / 2), 0, 127).astype(np.int64)
    high = np.clip(np.round(blocks.max(1) / 2), 0, 127).astype(np.int64)
    palette = bc7_palette(low, high)
    index = ((blocks[:, :, None, :] - palette[:, None, :, :]) ** 2).sum(-1).argmin(-1)
    flip = index[:, 0] >= 8
    low[flip], high[flip] = high[flip].copy(), low[flip].copy()
    index[flip] = 15 - index[flip]
    out = np.zeros((len(blocks), 16), dtype=np.uint8)
    for b in range(len(blocks)):
        value = 1 << 6
        shift = 7
        for channel in range(4):
            value |= int(low[b, channel]) << shift
            value |= int(high[b, channel]) << (shift + 7)
            shift += 14
        shift += 2
        for texel in range(16):
            value |= int(index[b, texel]) << shift
            shift += 3 if texel == 0 else 4
        out[b] = np.frombuffer(value.to_bytes(16, "little"), dtype=np.uint8)
    return out


def bc7_palette(low, high):
    e0 = (low * 2)[:, None, :].astype(float)
    e1 = (high * 2)[:, None, :].astype(float)
    weight = BC7_WEIGHTS[None, :, None] / 64
    return np.round(e0 * (1 - weight) + e1 * weight)


def bc7_decode_blocks(encoded):
    decoded = []
    for row in encoded:
        value = int.from_bytes(row.tobytes(), "little")
        shift = 7
        low = []
        high = []
        for _ in range(4):
            low.append((value >> shift) & 127)
            high.append((value >> (shift + 7)) & 127)
            shift += 14
        shift += 2
        index = []
        for texel in range(16):
            width = 3 if texel == 0 else 4
            index.append((value >> shift) & ((1 << width) - 1))
            shift += width
        palette = bc7_palette(np.array([low]), np.array([high]))[0]
        decoded.append(palette[index])
    return np.array(decoded)


def rdo_blocks(blocks, encoded, decode, row, tolerance, recent):
    """Rate-distortion style block reuse as in game texture encoders.

    A block takes the encoding of its left or upper neighbour, or of one of
    the last ``recent`` distinct encodings, when that raises its squared error
    by at most ``tolerance`` per texel, so that the LZ stage finds matches.
    """
    if not tolerance:
        return encoded
    final = encoded.copy()
    decoded = decode(encoded)
    own_error = ((decoded - blocks) ** 2).sum((1, 2))
    history = []
    limit = tolerance * 16
    for i in range(len(blocks)):
        candidates = list(history)
        if i % row:
            candidates.append(i - 1)
        if i >= row:
            candidates.append(i - row)
        if candidates:
            error = ((decoded[candidates] - blocks[i]) ** 2).sum((1, 2))
            best = int(error.argmin())
            if error[best] <= own_error[i] + limit:
                final[i] = final[candidates[best]]
                decoded[i] = decoded[candidates[best]]
                continue
        history.append(i)
        if len(history) > recent:
            history.pop(0)
    return final


def normal_map(rng, height, width, settings):
    heights = compose(rng, height, width, 1, settings)[..., 0] / 255 * settings["depth"]
    dy, dx = np.gradient(heights)
    length = np.sqrt(dx * dx + dy * dy + 1)
    normal = np.stack([-dx / length, -dy / length, 1 / length], axis=-1)
    return np.clip(np.round((normal * 0.5 + 0.5) * 255), 0, 255)


def mask_image(rng, height, width, settings):
    yy, xx = np.mgrid[0:height, 0:width]
    mask = np.zeros((height, width))
    for _ in range(settings["shapes"]):
        cy, cx = rng.random(2) * [height, width]
        radius = rng.uniform(settings["radius"][0], settings["radius"][1])
        inside = radius - np.sqrt((yy - cy) ** 2 + (xx - cx) ** 2)
        edge = np.clip(inside, 0, settings["soft"]) / settings["soft"]
        mask = np.maximum(mask, edge * rng.uniform(0.5, 1.0))
    mask = mask + rng.normal(0, settings["noise"], mask.shape) * (mask > 0)
    return np.clip(np.round(mask * 255 / settings["quant"]) * settings["quant"], 0, 255)


# ----------------------------------------------------------------------------
# Page classes
# ----------------------------------------------------------------------------

def page_bc1(rng, settings):
    blocks = to_blocks(compose(rng, 256, 512, 3, settings))
    encoded = bc1_encode_blocks(blocks)
    final = rdo_blocks(blocks, encoded, bc1_decode_blocks, 128, settings["rdo"],
                       settings["recent"])
    return final.tobytes()


def page_bc7(rng, settings):
    image = compose(rng, 256, 256, 4, settings)
    image[..., 3] = 255
    blocks = to_blocks(image)
    encoded = bc7_encode_blocks(blocks)
    final = rdo_blocks(blocks, encoded, bc7_decode_blocks, 64, settings["rdo"], settings["recent"])
    return final.tobytes()


def page_bc5_normal(rng, settings):
    blocks = to_blocks(normal_map(rng, 256, 256, settings)[..., :2])
    encoded = bc5_encode_blocks(blocks)
    final = rdo_blocks(blocks, encoded, bc5_decode_blocks, 64, settings["rdo"], settings["recent"])
    return final.tobytes()


def page_rgba8(rng, settings):
    image = compose(rng, 128, 128, 4, settings)
    image[..., 3] = 255
    return image.astype(np.uint8).tobytes()


def page_rgba8_normal(rng, settings):
    normal = normal_map(rng, 128, 128, settings)
    alpha = np.full((128, 128, 1), 255.0)
    return np.concatenate([normal, alpha], axis=-1).astype(np.uint8).tobytes()


def page_mask(rng, settings):
    return mask_image(rng, 256, 256, settings).astype(np.uint8).tobytes()


CLASSES = {
    "bc1": page_bc1,
    "bc7": page_bc7,
    "bc5-normal": page_bc5_normal,
    "rgba8": page_rgba8,
    "rgba8-normal": page_rgba8_normal,
    "mask": page_mask,
}

TEXTURE = {"cells": 4, "gradient": 0.8, "detail": 0.3, "tile": 32, "detail_kind": "bricks",
           "noise": 0.02, "quant": 4, "flat_rects": 2, "rdo": 0.0, "recent": 32, "depth": 8.0}
MASK = {"shapes": 12, "radius": (10, 60), "soft": 4.0, "noise": 0.02, "quant": 8}


def params(base, **changes):
    merged = dict(base)
    merged.update(changes)
    return merged


REFERENCE_SET = [
    ("bc1-bricks", "bc1", 101, params(TEXTURE, rdo=60)),
    ("bc1-weave", "bc1", 102, params(TEXTURE, detail_kind="weave", rdo=60)),
    ("bc1-atlas", "bc1", 103, params(TEXTURE, flat_rects=6, rdo=60)),
    ("bc7-bricks", "bc7", 201, params(TEXTURE, rdo=100)),
    ("bc7-weave", "bc7", 202, params(TEXTURE, detail_kind="weave", rdo=100)),
    ("bc7-atlas", "bc7", 203, params(TEXTURE, flat_rects=6, rdo=100)),
    ("bc5-normal-bricks", "bc5-normal", 301, params(TEXTURE, rdo=20, depth=3.0, flat_rects=4)),
    ("bc5-normal-weave", "bc5-normal", 302, params(TEXTURE, detail_kind="weave", rdo=20)),
    ("rgba8-ui", "rgba8", 401, params(TEXTURE, detail=0.0, noise=0.0, flat_rects=6)),
    ("rgba8-gradient", "rgba8", 402, params(TEXTURE, detail=0.0, noise=0.0)),
    ("rgba8-noise", "rgba8", 403, params(TEXTURE, detail_kind="noise", noise=0.05)),
    ("rgba8-normal-bricks", "rgba8-normal", 501, params(TEXTURE)),
    ("rgba8-normal-weave", "rgba8-normal", 502, params(TEXTURE, detail_kind="weave")),
    ("mask-shapes", "mask", 601, params(MASK)),
    ("mask-soft", "mask", 602, params(MASK, soft=12.0, noise=0.05)),
    ("mask-dense", "mask", 603, params(MASK, shapes=40, radius=(4, 24))),
]


def generate(index):
    name, kind, seed, settings = REFERENCE_SET[index]
    data = CLASSES[kind](np.random.default_rng(seed), settings)
    if len(data) != PAGE_SIZE:
        raise ValueError("%s: %d bytes" % (name, len(data)))
    return data

# ----------------------------------------------------------------------------
# dve_tables.py : constant tables of the DV segment encoder
# ----------------------------------------------------------------------------
"""Constant tables shared by the reference model and the specification.

Run as a script to write doc/spec_tables.rst, which the specification includes.
"""

import math
import sys

# ============================================================================
# DCT constants
# ============================================================================

def _c(index):
    return 1.0 / math.sqrt(2.0) if index == 0 else 1.0


# 8-point constants K8[u][x], 12-bit signed
K8 = [[round(4096 * _c(u) / 2 * math.cos((2 * x + 1) * u * math.pi / 16))
       for x in range(8)] for u in range(8)]

# 4-point constants K4[v][y], 12-bit signed
K4 = [[round(4096 * _c(v) / 2 * math.cos((2 * y + 1) * v * math.pi / 8))
       for y in range(4)] for v in range(4)]

# column matrices by mode: COLUMN[mode][v][y]
COLUMN_88 = [row[:] for row in K8]
COLUMN_248 = [[K4[v % 4][y // 2] * (1 if v < 4 or y % 2 == 0 else -1)
               for y in range(8)] for v in range(8)]
COLUMN = [COLUMN_88, COLUMN_248]

# ============================================================================
# Weighting
# ============================================================================

_CS = [math.cos(i * math.pi / 16) for i in range(8)]
_W = [1.0,
      _CS[4] / (4 * _CS[7] * _CS[2]),
      _CS[4] / (2 * _CS[6]),
      1.0 / (2 * _CS[5]),
      7.0 / 8.0,
      _CS[4] / _CS[3],
      _CS[4] / _CS[2],
      _CS[4] / _CS[1]]

WEIGHT_88 = [[round(4096 * _W[u] * _W[v] / 2) for u in range(8)] for v in range(8)]
WEIGHT_248 = [[round(4096 * _W[u] * _W[2 * (v % 4)] / 2) for u in range(8)]
              for v in range(8)]
WEIGHT_88[0][0] = 0
WEIGHT_248[0][0] = 0
WEIGHT = [WEIGHT_88, WEIGHT_248]

# ============================================================================
# Scan orders
# ============================================================================

def _zigzag():
    order = []
    for diagonal in range(15):
        cells = [(r, diagonal - r) for r in range(8) if 0 <= diagonal - r < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(cells)
    return order


# SCAN[mode][i] = (v, u) of scan position i
SCAN_88 = _zigzag()
# 2-4-8 scan of IEC 61834-2 as raster indices 8v+u (rows 0 to 3 the sums,
# rows 4 to 7 the differences): each place of the scan over the 4 x 8 half
# block (v mod 4, u) gives its sum coefficient and then its difference.
_SCAN_248_RASTER = [
     0, 32,  1, 33,  8, 40,  2, 34,  9, 41, 16, 48, 24, 56, 17, 49,
    10, 42,  3, 35,  4, 36, 11, 43, 18, 50, 25, 57, 26, 58, 19, 51,
    12, 44,  5, 37,  6, 38, 13, 45, 20, 52, 27, 59, 28, 60, 21, 53,
    14, 46,  7, 39, 15, 47, 22, 54, 29, 61, 30, 62, 23, 55, 31, 63]
SCAN_248 = [(index // 8, index % 8) for index in _SCAN_248_RASTER]
SCAN = [SCAN_88, SCAN_248]

# ============================================================================
# Quantization
# ============================================================================

AREA_START = [1, 6, 21, 43]


def area_of(position):
    if position < 6:
        return 0
    if position < 21:
        return 1
    if position < 43:
        return 2
    return 3


CLASS_OFFSET = [6, 3, 0, 1]

# QUANT_SHIFT[qno + CLASS_OFFSET[class]][area]
QUANT_SHIFT = [
    [3, 3, 4, 4], [3, 3, 4, 4], [2, 3, 3, 4], [2, 3, 3, 4],
    [2, 2, 3, 3], [2, 2, 3, 3], [1, 2, 2, 3], [1, 2, 2, 3],
    [1, 1, 2, 2], [1, 1, 2, 2], [0, 1, 1, 2], [0, 1, 1, 2],
    [0, 0, 1, 1], [0, 0, 1, 1], [0, 0, 0, 1], [0, 0, 0, 0],
    [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0],
    [0, 0, 0, 0], [0, 0, 0, 0],
]


def quant_shift(qno, block_class, area):
    return QUANT_SHIFT[qno + CLASS_OFFSET[block_class]][area] + (1 if block_class == 3 else 0)

# ============================================================================
# Variable-length codes
# ============================================================================

# (run, amplitude): (code without sign, length without sign)
VLC = {
    (0, 1): (0x0000, 2), (0, 2): (0x0002, 3), (1, 1): (0x0007, 4),
    (0, 3): (0x0008, 4), (0, 4): (0x0009, 4), (2, 1): (0x0014, 5),
    (1, 2): (0x0015, 5), (0, 5): (0x0016, 5), (0, 6): (0x0017, 5),
    (3, 1): (0x0030, 6), (4, 1): (0x0031, 6), (0, 7): (0x0032, 6),
    (0, 8): (0x0033, 6), (5, 1): (0x0068, 7), (6, 1): (0x0069, 7),
    (2, 2): (0x006a, 7), (1, 3): (0x006b, 7), (1, 4): (0x006c, 7),
    (0, 9): (0x006d, 7), (0, 10): (0x006e, 7), (0, 11): (0x006f, 7),
    (7, 1): (0x00e0, 8), (8, 1): (0x00e1, 8), (9, 1): (0x00e2, 8),
    (10, 1): (0x00e3, 8), (3, 2): (0x00e4, 8), (4, 2): (0x00e5, 8),
    (2, 3): (0x00e6, 8), (1, 5): (0x00e7, 8), (1, 6): (0x00e8, 8),
    (1, 7): (0x00e9, 8), (0, 12): (0x00ea, 8), (0, 13): (0x00eb, 8),
    (0, 14): (0x00ec, 8), (0, 15): (0x00ed, 8), (0, 16): (0x00ee, 8),
    (0, 17): (0x00ef, 8), (11, 1): (0x01e0, 9), (12, 1): (0x01e1, 9),
    (13, 1): (0x01e2, 9), (14, 1): (0x01e3, 9), (5, 2): (0x01e4, 9),
    (6, 2): (0x01e5, 9), (3, 3): (0x01e6, 9), (4, 3): (0x01e7, 9),
    (2, 4): (0x01e8, 9), (2, 5): (0x01e9, 9), (1, 8): (0x01ea, 9),
    (0, 18): (0x01eb, 9), (0, 19): (0x01ec, 9), (0, 20): (0x01ed, 9),
    (0, 21): (0x01ee, 9), (0, 22): (0x01ef, 9), (5, 3): (0x03e0, 10),
    (3, 4): (0x03e1, 10), (3, 5): (0x03e2, 10), (2, 6): (0x03e3, 10),
    (1, 9): (0x03e4, 10), (1, 10): (0x03e5, 10), (1, 11): (0x03e6, 10),
    (6, 3): (0x07d0, 11), (4, 4): (0x07d1, 11), (3, 6): (0x07d2, 11),
    (1, 12): (0x07d3, 11), (1, 13): (0x07d4, 11), (1, 14): (0x07d5, 11),
    (7, 2): (0x0fb0, 12), (8, 2): (0x0fb1, 12), (9, 2): (0x0fb2, 12),
    (10, 2): (0x0fb3, 12), (7, 3): (0x0fb4, 12), (8, 3): (0x0fb5, 12),
    (4, 5): (0x0fb6, 12), (3, 7): (0x0fb7, 12), (2, 7): (0x0fb8, 12),
    (2, 8): (0x0fb9, 12), (2, 9): (0x0fba, 12), (2, 10): (0x0fbb, 12),
    (2, 11): (0x0fbc, 12), (1, 15): (0x0fbd, 12), (1, 16): (0x0fbe, 12),
    (1, 17): (0x0fbf, 12),
}

# zero runs: ZERO_RUN[n] codes n zeros (n = 1 to 62)
ZERO_RUN = {1: (0x07ce, 11), 2: (0x07cf, 11), 3: (0x0fac, 12), 4: (0x0fad, 12),
            5: (0x0fae, 12), 6: (0x0faf, 12)}
for _n in range(7, 63):
    ZERO_RUN[_n] = (0x1f80 | (_n - 1), 13)

EOB = (0x6, 4)


def amplitude_code(amplitude, negative):
    """Code for one coefficient with no zero before it."""
    if (0, amplitude) in VLC:
        code, length = VLC[(0, amplitude)]
    else:
        code, length = 0x7f00 | amplitude, 15
    return (code << 1) | int(negative), length + 1


def coefficient_code(run, amplitude, negative):
    """Code for a non-zero amplitude (1 to 255) after run zeros (0 to 62)."""
    if (run, amplitude) in VLC:
        code, length = VLC[(run, amplitude)]
        return (code << 1) | int(negative), length + 1
    code, length = amplitude_code(amplitude, negative)
    if run == 0:
        return code, length
    zero_code, zero_length = ZERO_RUN[run]
    return (zero_code << length) | code, zero_length + length


def coefficient_length(run, amplitude):
    return coefficient_code(run, amplitude, False)[1]

# ============================================================================
# Specification tables
# ============================================================================

def _grid(title, rows, width=6):
    lines = [title, ""]
    lines.append(".. code-block:: text")
    lines.append("")
    for row in rows:
        lines.append("   " + " ".join(f"{value:>{width}}" for value in row))
    lines.append("")
    return lines


def write_rst(stream):
    out = [".. Generated by model/dve_tables.py; do not edit.", ""]
    out += _grid("Row constants K8[u][x] (u down, x across):", K8)
    out += _grid("Four-point constants K4[v][y] (v down, y across):", K4)
    out += _grid("Weights of the 8-8 mode W88[v][u] (v down, u across):", WEIGHT_88)
    out += _grid("Weights of the 2-4-8 mode W248[v][u] (v down, u across):", WEIGHT_248)
    out += _grid("Scan order of the 8-8 mode, raster index 8v+u of positions 0 to 63:",
                 [[8 * v + u for v, u in SCAN_88[r * 8:(r + 1) * 8]] for r in range(8)], 3)
    out += _grid("Scan order of the 2-4-8 mode, raster index 8v+u of positions 0 to 63:",
                 [[8 * v + u for v, u in SCAN_248[r * 8:(r + 1) * 8]] for r in range(8)], 3)
    out += ["Quantization shifts by table row qno + offset[class] (rows 0 to 21, areas 0 to 3):", "",
            ".. code-block:: text", ""]
    for index, row in enumerate(QUANT_SHIFT):
        out.append(f"   {index:>3}:  " + " ".join(str(v) for v in row))
    out.append("")
    out += ["Run and amplitude codes, written without the sign bit:", "",
            ".. code-block:: text", "", "   run  amplitude  length  code"]
    for (run, amplitude), (code, length) in sorted(VLC.items(), key=lambda item: (item[1][1], item[1][0])):
        out.append(f"   {run:>3}  {amplitude:>9}  {length:>6}  {code:0{length}b}")
    out.append("")
    out += ["Zero-run codes for n zeros:", "", ".. code-block:: text", "",
            "     n  length  code"]
    for n in range(1, 8):
        code, length = ZERO_RUN[n]
        out.append(f"   {n:>3}  {length:>6}  {code:0{length}b}")
    out.append("   n = 7 to 62: 1111110 followed by n - 1 in six bits")
    out.append("")
    stream.write("\n".join(out) + "\n")


if __name__ == "__main__":
    write_rst(sys.stdout)

"""Lookup tables shared by the RTL generator and the reference model."""


def cube_root_table():
    """ROOT[r][m] = floor(256 * ((64 + m) / 64 * 2**r) ** (1/3)), exact in integers."""
    table = []
    for r in range(3):
        row = []
        for m in range(64):
            # Find the largest y with y^3 <= 256^3 * (64 + m) * 2^r / 64
            bound = (256 ** 3) * (64 + m) * (2 ** r)
            y = int(round((bound / 64) ** (1.0 / 3.0)))
            while y ** 3 * 64 > bound:
                y -= 1
            while (y + 1) ** 3 * 64 <= bound:
                y += 1
            row.append(y)
        table.append(row)
    return table


def reciprocal_table():
    """RECIP[m] = floor(2**12 / (1 + m / 64)) = floor(2**18 / (64 + m))."""
    return [(1 << 18) // (64 + m) for m in range(64)]

PAD = 0xFFFF
ROWS = 32
BINS = 128
LANES = 4
ROWS_PER_LANE = 8


def half_span(window):
    return window // 2 + 2


def row_steps(window):
    return 130 + window // 2


def effective_rank(rank, window, padded):
    return min(max(rank, 1), window - padded)


def references(row, cut, window):
    span = half_span(window)
    positions = list(range(cut - span, cut - 2)) + list(range(cut + 3, cut + span + 1))
    values = [row[r] if 0 <= r < BINS else PAD for r in positions]
    padded = sum(1 for r in positions if not 0 <= r < BINS)
    return values, padded


def threshold(row, cut, rank, window):
    values, padded = references(row, cut, window)
    return sorted(values)[effective_rank(rank, window, padded) - 1]


def detects(magnitude, scale, level):
    return magnitude * 16 > scale * level


def cfar_row(row, rank, scale, window):
    found = []
    for cut in range(BINS):
        level = threshold(row, cut, rank, window)
        if detects(row[cut], scale, level):
            found.append((cut, level, row[cut]))
    return found


def det_data(range_bin, doppler, level, magnitude):
    return (range_bin << 37) | (doppler << 32) | (level << 16) | magnitude


def cfar_lane(mag_map, lane, rank, scale, window):
    found = []
    for i in range(ROWS_PER_LANE):
        doppler = ROWS_PER_LANE * lane + i
        for cut, level, magnitude in cfar_row(mag_map[doppler], rank, scale, window):
            found.append((cut, doppler, level, magnitude))
    return found


def issue_step(lane, row_index, cut, window):
    return row_index * row_steps(window) + cut + half_span(window) + lane


def cfar_map(mag_map, rank, scale, window):
    found = []
    for lane in range(LANES):
        for cut, doppler, level, magnitude in cfar_lane(mag_map, lane, rank, scale, window):
            step = issue_step(lane, doppler % ROWS_PER_LANE, cut, window)
            found.append((step, lane, cut, doppler, level, magnitude))
    found.sort(key=lambda item: (item[0], item[1]))
    return [item[2:] for item in found]

# ----------------------------------------------------------------------------
# gd_model.py
# Bit-exact reference model of the stripe detector
# ----------------------------------------------------------------------------

STEPS = 768
TRACKS = 12
STRIPES = 4
WINDOW = 32
STATES = 8
PASS_STRIPE = (0, 1, 2, 3, 3, 2, 1, 0)
METRIC_MOD = 512


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level_index(up_prev, up_cur, own_prev, own_cur, lo_prev, lo_cur):
    return (up_prev << 5) | (up_cur << 4) | (own_prev << 3) | (own_cur << 2) | (lo_prev << 1) | lo_cur


def branch_metrics(y3, ibits, levels):
    """bm[p][c] of one step; ibits = (up_prev, up_cur, lo_prev, lo_cur)."""
    up_prev, up_cur, lo_prev, lo_cur = ibits
    bm = [[0] * STATES for _ in range(STATES)]
    for p in range(STATES):
        for c in range(STATES):
            prev = [(p >> k) & 1 for k in range(3)]
            cur = [(c >> k) & 1 for k in range(3)]
            total = 0
            for k in range(3):
                if k == 0:
                    above = (up_prev, up_cur)
                else:
                    above = (prev[k - 1], cur[k - 1])
                if k == 2:
                    below = (lo_prev, lo_cur)
                else:
                    below = (prev[k + 1], cur[k + 1])
                index = level_index(above[0], above[1], prev[k], cur[k], below[0], below[1])
                distance = y3[k] - levels[index]
                total += distance * distance
            bm[p][c] = min(total >> 3, 127)
    return bm


def metric_less(a, b):
    # modulo compare of two 9-bit metrics
    return ((a - b) % METRIC_MOD) >= METRIC_MOD // 2


def metric_min(values):
    # first minimum wins, so ties go to the lower index
    best = values[0]
    for value in values[1:]:
        if metric_less(value, best):
            best = value
    return best


def forward_window(ys, ibs, levels):
    """alpha_n for every step of a window, 9-bit modulo, after the step's branch."""
    alpha = [0] * STATES
    alphas = []
    for y3, ib in zip(ys, ibs):
        bm = branch_metrics(y3, ib, levels)
        alpha = [metric_min([(alpha[p] + bm[p][c]) % METRIC_MOD for p in range(STATES)])
                 for c in range(STATES)]
        alphas.append(alpha)
    return alphas


def backward_window(ys, ibs, levels):
    """beta_n for every step of a window: metric of the steps after n, 0 at the last."""
    beta = [0] * STATES
    betas = [None] * len(ys)
    for n in range(len(ys) - 1, -1, -1):
        betas[n] = beta
        bm = branch_metrics(ys[n], ibs[n], levels)
        beta = [metric_min([(beta[c] + bm[p][c]) % METRIC_MOD for c in range(STATES)])
                for p in range(STATES)]
    return betas


def relative_alphas(alpha):
    return [max(-128, min(127, signed(alpha[c] - alpha[0], 9))) for c in range(STATES)]


def step_llrs(alpha, beta, shift):
    relative = relative_alphas(alpha)
    total = [(relative[c] + beta[c]) % METRIC_MOD for c in range(STATES)]
    llrs = []
    for k in range(3):
        ones = metric_min([total[c] for c in range(STATES) if (c >> k) & 1])
        zeros = metric_min([total[c] for c in range(STATES) if not (c >> k) & 1])
        difference = signed(ones - zeros, 9)
        llrs.append(max(-15, min(15, difference >> shift)))
    return llrs


def window_llrs(ys, ibs, levels, shift):
    alphas = forward_window(ys, ibs, levels)
    betas = backward_window(ys, ibs, levels)
    return [step_llrs(a, b, shift) for a, b in zip(alphas, betas)]


def sign_bit(llr):
    return 1 if llr < 0 else 0


def interfering_bits(llr, stripe, pass_index):
    """(up_prev, up_cur, lo_prev, lo_cur) of every step, from the stored LLRs."""
    up = [0] * STEPS
    lo = [0] * STEPS
    if stripe > 0:
        up = [sign_bit(llr[3 * stripe - 1][n]) for n in range(STEPS)]
    if stripe < STRIPES - 1 and pass_index >= 4:
        lo = [sign_bit(llr[3 * stripe + 3][n]) for n in range(STEPS)]
    bits = []
    for n in range(STEPS):
        before = n - 1 if n > 0 else 0
        bits.append((up[before], up[n], lo[before], lo[n]))
    return bits


def detect_pass(samples, levels, shift, llr, pass_index):
    stripe = PASS_STRIPE[pass_index]
    ibs = interfering_bits(llr, stripe, pass_index)
    result = {}
    for start in range(0, STEPS, WINDOW):
        ys = [tuple(samples[n][3 * stripe + k] for k in range(3)) for n in range(start, start + WINDOW)]
        window = window_llrs(ys, ibs[start:start + WINDOW], levels, shift)
        for j, values in enumerate(window):
            result[start + j] = values
    return stripe, result


def detect_block(samples, levels, shift):
    """samples[n][t] signed ints; returns llr[t][n] after the second pass."""
    llr = [[0] * STEPS for _ in range(TRACKS)]
    for pass_index in range(len(PASS_STRIPE)):
        stripe, result = detect_pass(samples, levels, shift, llr, pass_index)
        for n, values in result.items():
            for k in range(3):
                llr[3 * stripe + k][n] = values[k]
    return llr


def detect_block_scheduled(samples, levels, shift, engines, descending=True):
    """Same result, computed segment by segment in the hardware order.

    A word written by a backward period B is taken as visible only from
    forward period B + 2 on, because its write may land after B ends and the
    next forward's prefetch starts in the period before it. Every neighbor
    read checks that it sees the latest earlier stripe-pass of that stripe,
    so an equal result shows the schedule never reads ahead of a write.
    """
    span = STEPS // engines
    segments = span // 64
    visible = [[0] * STEPS for _ in range(TRACKS)]
    visible_pass = [[-1] * STEPS for _ in range(TRACKS)]
    pending = []
    period = 0
    for pass_index in range(len(PASS_STRIPE)):
        stripe = PASS_STRIPE[pass_index]
        for j in range(segments):
            k = segments - 1 - j if descending else j
            for item in [item for item in pending if item[0] <= period - 2]:
                _, track, n, value, writer = item
                visible[track][n] = value
                visible_pass[track][n] = writer
                pending.remove(item)
            ibs = interfering_bits(visible, stripe, pass_index)
            neighbors = []
            if stripe > 0:
                neighbors.append(3 * stripe - 1)
            if stripe < STRIPES - 1 and pass_index >= 4:
                neighbors.append(3 * stripe + 3)
            for engine in range(engines):
                start = span * engine + 64 * k
                for track in neighbors:
                    earlier = [q for q in range(pass_index) if PASS_STRIPE[q] == track // 3]
                    expected = earlier[-1] if earlier else -1
                    for n in range(max(start - 1, 0), start + 64):
                        if visible_pass[track][n] != expected:
                            raise RuntimeError(
                                f"pass {pass_index} engine {engine} reads track {track} step {n} "
                                f"from pass {visible_pass[track][n]}, expected {expected}")
                for window_start in (start, start + WINDOW):
                    ys = [tuple(samples[n][3 * stripe + kk] for kk in range(3))
                          for n in range(window_start, window_start + WINDOW)]
                    values = window_llrs(ys, ibs[window_start:window_start + WINDOW], levels, shift)
                    for jj, triple in enumerate(values):
                        for kk in range(3):
                            pending.append((period + 1, 3 * stripe + kk, window_start + jj,
                                            triple[kk], pass_index))
            period += 1
    for _, track, n, value, _ in pending:
        visible[track][n] = value
    return visible


# ----------------------------------------------------------------------------
# Track erasure (release 1.1)
# ----------------------------------------------------------------------------

def erasure_mask(low, high):
    """Track mask held by ERASE_LOW and ERASE_HIGH; bit t erases track t."""
    return (low & 0x3F) | ((high & 0x3F) << 6)


def beat_word(llr, n):
    """llr_data of step n, track t in bits 5t+4 to 5t."""
    return sum((llr[t][n] & 0x1F) << (5 * t) for t in range(TRACKS))


def erase_word(word, mask):
    for t in range(TRACKS):
        if (mask >> t) & 1:
            word &= ~(0x1F << (5 * t))
    return word


def erase_block(llr, masks):
    """llr[t][n] of one block as it leaves, beat n carrying masks[n]."""
    if len(masks) != STEPS:
        raise ValueError(f"{len(masks)} masks for {STEPS} beats")
    return [[0 if (masks[n] >> t) & 1 else llr[t][n] for n in range(STEPS)] for t in range(TRACKS)]


def old_mask_beats(offered, refused, step):
    """Beats transferred after a write's landing edge that keep the old mask.

    offered is llr_valid in the cycle after the edge, refused tells that the
    offered beat was refused at the edge, and step is the offered beat's step.
    """
    if not offered:
        return 0
    if refused and step != STEPS - 1:
        return 2
    return 1


def beat_masks(count, changes, initial=0):
    """Mask of each of count beats; changes holds (first beat, mask) in landing order."""
    masks = []
    pending = list(changes)
    mask = initial
    for n in range(count):
        while pending and pending[0][0] <= n:
            mask = pending.pop(0)[1]
        masks.append(mask)
    return masks

# ============================================================================
# jacobi.py
# Bit-accurate model of the Jacobi eigen-solver
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
SWEEPS = 6
ITERATIONS = 14
MATRIX_BITS = 18
WORD_GUARD = 1          # fraction bit added to every matrix word at load
MATRIX_WIDTH = 22       # matrix registers
VECTOR_GUARD = 3        # fraction bits inside both vectoring units
PHASE_WIDTH = 25
ANGLE_WIDTH = 26
ROTATE_GUARD = 3        # fraction bits inside the rotators
ROTATE_WIDTH = 25
EIGEN_WIDTH = 19        # eigenvector registers, 1.0 = 2^17
EIGEN_ONE = 1 << 17
VECTOR_BITS = 16        # output, Q1.14
NORMAL_LIMIT = 1 << (16 + WORD_GUARD)

# Gain constants as signed powers of two (sign, right shift)
INVERSE_GAIN = [(1, 1), (1, 3), (-1, 6), (-1, 9), (-1, 12), (1, 14), (1, 16), (-1, 20)]
ANGLE_GAIN = [(1, -1), (-1, 1), (1, 3), (1, 5), (-1, 7), (-1, 9), (1, 12), (1, 15), (1, 20)]
RADIUS_GAIN = [(1, 1), (-1, 4), (1, 7), (1, 9), (1, 11), (1, 13), (-1, 16), (-1, 18), (-1, 21)]

# Pair orders
TWO_LANE_STEPS = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]
ONE_LANE_STEPS = [(0, 1), (2, 3), (0, 2), (1, 3), (0, 3), (1, 2)]
OFF_INDEX = {(0, 1): 0, (0, 2): 1, (0, 3): 2, (1, 2): 3, (1, 3): 4, (2, 3): 5}

STEP_LENGTH = {1: 20, 2: 37}
DRAIN_LENGTH = {1: 4, 2: 1}


def check(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise OverflowError(f"{name} = {value} does not fit {width} bits")
    return value


def shift(value, amount):
    return value << -amount if amount < 0 else value >> amount


def scale(value, digits):
    return sum(sign * shift(value, amount) for sign, amount in digits)


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


# ----------------------------------------------------------------------------
# CORDIC units
# ----------------------------------------------------------------------------
def vector_phase(re, im):
    """Vectoring of one off-diagonal element on (|re|, im)."""
    negative = re < 0
    x = (-re if negative else re) << VECTOR_GUARD
    y = im << VECTOR_GUARD
    directions = []
    for i in range(ITERATIONS):
        d = 1 if y >= 0 else -1
        x, y = x + d * (y >> i), y - d * (x >> i)
        check(x, PHASE_WIDTH, "phase x")
        check(y, PHASE_WIDTH, "phase y")
        directions.append(d)
    return x, y, directions, negative


def vector_angle(magnitude, scaled_difference):
    """Double micro-rotations on (2|a_pq|, a_pp - a_qq), after the fixed 90 degrees."""
    x = 2 * magnitude
    y = scaled_difference
    directions = [1]
    for i in range(1, ITERATIONS):
        d = 1 if y >= 0 else -1
        x, y = (x - (x >> (2 * i)) + d * (y >> (i - 1)),
                y - (y >> (2 * i)) - d * (x >> (i - 1)))
        check(x, ANGLE_WIDTH, "angle x")
        check(y, ANGLE_WIDTH, "angle y")
        directions.append(d)
    return x, y, directions


def compensate(value, flip):
    if flip:
        value = ~value
    return (scale(value, INVERSE_GAIN) + (1 << (ROTATE_GUARD - 1))) >> ROTATE_GUARD


def rotate(vectors, directions, flips):
    """Two 2-D vectors turned by one direction sequence, then gain-compensated."""
    result = []
    for (x, y), (flip_x, flip_y) in zip(vectors, flips):
        x <<= ROTATE_GUARD
        y <<= ROTATE_GUARD
        for i in range(ITERATIONS):
            e = directions[i]
            x, y = x - e * (y >> i), y + e * (x >> i)
            check(x, ROTATE_WIDTH, "rotate x")
            check(y, ROTATE_WIDTH, "rotate y")
        result.append((compensate(x, flip_x), compensate(y, flip_y)))
    return result


# ----------------------------------------------------------------------------
# One lane: angles, new diagonal and new pair element
# ----------------------------------------------------------------------------
class Lane:
    def __init__(self, app, aqq, apq):
        mag, residual, self.phase, self.negative = vector_phase(*apq)
        difference = (app - aqq) << VECTOR_GUARD
        scaled = check(scale(difference, ANGLE_GAIN), ANGLE_WIDTH, "scaled difference")
        x, y, self.theta = vector_angle(mag, scaled)
        total = (app + aqq) << VECTOR_GUARD
        radius = scale(x, RADIUS_GAIN)
        half = 1 << VECTOR_GUARD
        self.app = (total - radius + half) >> (VECTOR_GUARD + 1)
        self.aqq = (total + radius + half) >> (VECTOR_GUARD + 1)
        pair_re = (scale(y, RADIUS_GAIN) + half) >> (VECTOR_GUARD + 1)
        flipped = ~residual if self.negative else residual
        pair_im = (scale(flipped, INVERSE_GAIN) + (half >> 1)) >> VECTOR_GUARD
        self.apq = (pair_re, pair_im)

    def phase_directions(self, column):
        """Row side turns by +phi, column side and eigenvectors by -phi."""
        invert = self.negative != column
        return [-d if invert else d for d in self.phase]

    def turn(self, values, column, conj=(False, False)):
        vectors = [values[0], values[1]]
        flips = [(self.negative, self.negative != conj[0]),
                 (self.negative, self.negative != conj[1])]
        return rotate(vectors, self.phase_directions(column), flips)


def theta_pass(directions, u, w, conj=(False, False)):
    """(u, w) -> (c u - s w, s u + c w) on real and imaginary parts."""
    (ur, wr), (ui, wi) = rotate([(u[0], w[0]), (u[1], w[1])], directions,
                                [(False, False), (conj[0], conj[1])])
    return (ur, ui), (wr, wi)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
class Matrix:
    def __init__(self, words):
        self.diag = list(words[0:4])
        self.off = [(words[4 + 2 * k], words[5 + 2 * k]) for k in range(6)]

    def get(self, i, j):
        re, im = self.off[OFF_INDEX[(min(i, j), max(i, j))]]
        return (re, -im) if i > j else (re, im)

    def put(self, i, j, value):
        self.off[OFF_INDEX[(min(i, j), max(i, j))]] = value

    def words(self):
        return self.diag + [v for pair in self.off for v in pair]


def normalise(words):
    words = [w << WORD_GUARD for w in words]
    shifts = 0
    while any(words) and all(-NORMAL_LIMIT <= w < NORMAL_LIMIT for w in words):
        words = [w << 1 for w in words]
        shifts += 1
    return words, shifts


def eigen_update(eigen, lane, p, q):
    for k in range(4):
        turned = lane.turn([eigen[k][q], (0, 0)], column=True)[0]
        eigen[k][p], eigen[k][q] = theta_pass(lane.theta, eigen[k][p], turned)


def step_two_lanes(a, eigen, first, second):
    (p1, q1), (p2, q2) = first, second
    lane1 = Lane(a.diag[p1], a.diag[q1], a.get(p1, q1))
    lane2 = Lane(a.diag[p2], a.diag[q2], a.get(p2, q2))
    x = [a.get(p1, p2), a.get(p1, q2), a.get(q1, p2), a.get(q1, q2)]

    x[2], x[3] = lane1.turn([x[2], x[3]], column=False)
    x[1] = lane2.turn([x[1], (0, 0)], column=True)[0]
    x[3] = lane2.turn([x[3], (0, 0)], column=True)[0]
    x[0], x[2] = theta_pass(lane1.theta, x[0], x[2])
    x[1], x[3] = theta_pass(lane1.theta, x[1], x[3])
    x[0], x[1] = theta_pass(lane2.theta, x[0], x[1], (p1 > p2, p1 > q2))
    x[2], x[3] = theta_pass(lane2.theta, x[2], x[3], (q1 > p2, q1 > q2))
    # The final pass already stored the conjugate where the upper triangle needs it
    for value, (i, j) in zip(x, [(p1, p2), (p1, q2), (q1, p2), (q1, q2)]):
        a.off[OFF_INDEX[(min(i, j), max(i, j))]] = value

    for lane, (p, q) in ((lane1, first), (lane2, second)):
        a.diag[p], a.diag[q] = lane.app, lane.aqq
        a.put(p, q, lane.apq)
    eigen_update(eigen, lane1, p1, q1)
    eigen_update(eigen, lane2, p2, q2)


def step_one_lane(a, eigen, pair):
    p, q = pair
    k, l = [i for i in range(4) if i not in pair]
    lane = Lane(a.diag[p], a.diag[q], a.get(p, q))
    x = [a.get(p, k), a.get(p, l), a.get(q, k), a.get(q, l)]

    x[2], x[3] = lane.turn([x[2], x[3]], column=False)
    x[0], x[2] = theta_pass(lane.theta, x[0], x[2], (p > k, q > k))
    x[1], x[3] = theta_pass(lane.theta, x[1], x[3], (p > l, q > l))
    for value, (i, j) in zip(x, [(p, k), (p, l), (q, k), (q, l)]):
        a.off[OFF_INDEX[(min(i, j), max(i, j))]] = value

    a.diag[p], a.diag[q] = lane.app, lane.aqq
    a.put(p, q, lane.apq)
    eigen_update(eigen, lane, p, q)


def output_word(value):
    rounded = (value + 4) >> 3
    return max(-(1 << (VECTOR_BITS - 1)), min((1 << (VECTOR_BITS - 1)) - 1, rounded))


def jacobi(matrix16, lanes=2):
    """matrix16: 16 words as in the interface (ints, 18-bit two's complement
    or signed). Returns (signal vector as 4 (re, im) pairs, final diagonal,
    cycles from the start pulse to the done pulse)."""
    words = [signed(w, MATRIX_BITS) for w in matrix16]
    words, shifts = normalise(words)
    a = Matrix(words)
    eigen = [[(EIGEN_ONE if i == j else 0, 0) for j in range(4)] for i in range(4)]

    for _ in range(SWEEPS):
        if lanes == 2:
            for first, second in TWO_LANE_STEPS:
                step_two_lanes(a, eigen, first, second)
        else:
            for pair in ONE_LANE_STEPS:
                step_one_lane(a, eigen, pair)
        for value in a.words():
            check(value, MATRIX_WIDTH, "matrix word")
        for row in eigen:
            for re, im in row:
                check(re, EIGEN_WIDTH, "eigenvector")
                check(im, EIGEN_WIDTH, "eigenvector")

    best = max(range(4), key=lambda i: (a.diag[i], -i))
    vector = [(output_word(eigen[k][best][0]), output_word(eigen[k][best][1]))
              for k in range(4)]
    steps = SWEEPS * (3 if lanes == 2 else 6)
    cycles = shifts + 2 + steps * STEP_LENGTH[lanes] + DRAIN_LENGTH[lanes] + 1
    return vector, list(a.diag), cycles


# ----------------------------------------------------------------------------
# Accuracy against floating point
# ----------------------------------------------------------------------------
def pack(matrix):
    """Hermitian numpy matrix, already scaled to the 18-bit input range."""
    words = [int(round(matrix[i, i].real)) for i in range(4)]
    for (i, j) in OFF_INDEX:
        words += [int(round(matrix[i, j].real)), int(round(matrix[i, j].imag))]
    return [w & ((1 << MATRIX_BITS) - 1) for w in words]


def antenna_covariance(rng, snr_db=20.0, snapshots=16, scale_bits=17):
    steering = np.exp(1j * np.pi * np.sin(rng.uniform(-1.2, 1.2)) * np.arange(4))
    signal = (rng.normal(size=snapshots) + 1j * rng.normal(size=snapshots)) / np.sqrt(2)
    noise = (rng.normal(size=(4, snapshots)) + 1j * rng.normal(size=(4, snapshots)))
    noise *= 10 ** (-snr_db / 20) / np.sqrt(2)
    x = np.outer(steering, signal) + noise
    cov = x @ x.conj().T
    peak = np.max(np.abs(np.diag(cov)))
    level = rng.uniform(0.05, 1.0) * ((1 << scale_bits) - 1)
    return cov * (level / peak)


def accuracy(trials=500, lanes=2, seed=1):
    rng = np.random.default_rng(seed)
    errors = []
    for _ in range(trials):
        cov = antenna_covariance(rng, snr_db=rng.uniform(0, 30))
        words = pack(cov)
        quantised = Matrix([signed(w, MATRIX_BITS) for w in words])
        exact = np.zeros((4, 4), complex)
        for i in range(4):
            exact[i, i] = quantised.diag[i]
            for j in range(4):
                if i != j:
                    exact[i, j] = complex(*quantised.get(i, j))
        values, vectors = np.linalg.eigh(exact)
        reference = vectors[:, -1]
        vector, _, _ = jacobi(words, lanes)
        estimate = np.array([complex(re, im) for re, im in vector]) / (1 << 14)
        overlap = abs(np.vdot(reference, estimate)) / np.linalg.norm(estimate)
        errors.append(np.arccos(min(1.0, overlap)))
    errors = np.array(errors)
    return float(errors.max()), float(np.sqrt(np.mean(errors ** 2)))


if __name__ == "__main__":
    for lanes in (2, 1):
        worst, rms = accuracy(lanes=lanes)
        print(f"lanes {lanes}: signal eigenvector angle error "
              f"worst {worst:.2e} rad, rms {rms:.2e} rad over 500 matrices")

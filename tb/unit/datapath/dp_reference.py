#!/usr/bin/env python3
"""Expected datapath results for the unit testbenches, from the specification's formulas."""

import argparse
import os
import random
import sys

SUPERLAYERS = 4
LANES = 4
SEGMENTS = 8
PITCH = [104858, 87381, 65536, 52429]
DRIFT_GAIN = [712, 427, 305, 237]
STEREO = [1569, -2413, 3136, -3763]
HSIAO_COLUMN = [7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 35, 37]

AXIAL_BODY = 52
STEREO_BODY = 90
ALL_LINKS = 13

# contrast weights per hit mask (bit j is superlayer j)
CONTRASTS = {
    0b1111: [(1, -2, 1, 0), (0, 1, -2, 1)],
    0b0111: [(1, -2, 1, 0)],
    0b1110: [(0, 1, -2, 1)],
    0b1011: [(2, -3, 0, 1)],
    0b1101: [(1, 0, -3, 2)],
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def secded_check(data):
    check = 0
    for k in range(12):
        if data >> k & 1:
            check ^= HSIAO_COLUMN[k]
    return check


def secded_encode(data):
    return secded_check(data) << 12 | data


def read_hex(path, depth):
    words = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(int(line, 16))
    if len(words) != depth:
        raise ValueError("%s: %d words, expected %d" % (path, len(words), depth))
    data = []
    for address, word in enumerate(words):
        if word >> 12 != secded_check(word & 0xFFF):
            raise ValueError("%s: word %d fails its check bits" % (path, address))
        data.append(word & 0xFFF)
    return data


def load_tables(folder):
    tables = {}
    for j in range(SUPERLAYERS):
        for w in range(2):
            tables["phi", j, w] = read_hex(os.path.join(folder, "phi_sl%d_word%d.hex" % (j, w)), 512)
        tables["window", j] = read_hex(os.path.join(folder, "window_sl%d.hex" % j), 256)
        tables["arc", j] = read_hex(os.path.join(folder, "arc_sl%d.hex" % j), 512)
    tables["recip"] = read_hex(os.path.join(folder, "recip.hex"), 512)
    return tables


# datapath steps

def segment_phi(j, wire, drift, left):
    wire_phi = ((wire * PITCH[j] + 128) >> 8) & 0xFFFF
    drift_phi = (drift * DRIFT_GAIN[j]) >> 8
    return (wire_phi + drift_phi) & 0xFFFF if left else (wire_phi - drift_phi) & 0xFFFF


def phi_prediction(tables, j, phi0, omega):
    address = (omega >> 5) & 511
    fraction = omega & 31
    word0 = tables["phi", j, 0][address]
    word1 = tables["phi", j, 1][address]
    value = signed(word0 << 3 | word1 >> 9, 15)
    slope = signed(word1 >> 1, 8)
    reachable = word1 & 1
    return (phi0 - value - ((slope * fraction + 16) >> 5)) & 0xFFFF, reachable


def candidate_z(j, offset):
    return saturate((offset * STEREO[j]) >> 10, 16)


def select(points):
    """points[j] is a list of (segment, z), nearest first. Returns the choice per superlayer."""
    mask = sum(1 << j for j in range(SUPERLAYERS) if points[j])
    best = None
    for index in range(16):
        choice = [index >> j & 1 for j in range(SUPERLAYERS)]
        if any(choice[j] and len(points[j]) < 2 for j in range(SUPERLAYERS)):
            continue
        z = [points[j][choice[j]][1] if points[j] else 0 for j in range(SUPERLAYERS)]
        score = sum(abs(sum(w * zj for w, zj in zip(weights, z)))
                    for weights in CONTRASTS.get(mask, []))
        if best is None or score < best[0]:
            best = (score, index, choice)
    return mask, best[2]


def fit(tables, omega, mask, z):
    address = (omega >> 5) & 511
    s = [tables["arc", j][address] & 0x3FF if mask >> j & 1 else 0 for j in range(SUPERLAYERS)]
    z = [z[j] if mask >> j & 1 else 0 for j in range(SUPERLAYERS)]
    n = bin(mask).count("1")
    if n < 2:
        return False, 0, 0
    sx = sum(s)
    sxx = sum(v * v for v in s)
    sy = sum(z)
    sxy = sum(a * b for a, b in zip(s, z))
    determinant = n * sxx - sx * sx
    if determinant <= 0:
        return False, 0, 0
    numerator0 = sxx * sy - sx * sxy
    numerator1 = n * sxy - sx * sy
    exponent = max(determinant.bit_length() - 1, 0)
    if exponent >= 9:
        mantissa = determinant >> (exponent - 9)
    else:
        mantissa = determinant << (9 - exponent)
    recip = tables["recip"][(mantissa - 512) & 511] + 2048
    z0 = saturate((numerator0 * recip) >> (exponent + 12), 16)
    cot_theta = saturate((numerator1 * recip) >> (exponent + 6), 12)
    return True, z0, cot_theta


def recip_address(tables, omega, mask):
    address = (omega >> 5) & 511
    s = [tables["arc", j][address] & 0x3FF if mask >> j & 1 else 0 for j in range(SUPERLAYERS)]
    n = bin(mask).count("1")
    determinant = n * sum(v * v for v in s) - sum(s) ** 2
    exponent = max(determinant.bit_length() - 1, 0)
    return ((determinant << 9) >> exponent) & 511


def process(tables, frame):
    """frame: dict with frame, unusable, tracks[4], segments[4][8]. Returns the lane results."""
    unusable = frame["unusable"]
    phi_seg = [[segment_phi(j, *frame["segments"][j][m][1:]) for m in range(SEGMENTS)]
               for j in range(SUPERLAYERS)]
    lanes = []
    for lane in range(LANES):
        valid, phi0, omega, time_ns = frame["tracks"][lane]
        active = valid and not unusable >> (8 + lane) & 1
        result = dict(track_valid=int(active), time_ns=time_ns if active else 0, fit_valid=0,
                      z0=0, cot_theta=0, hit_mask=0, segment_index=[0] * SUPERLAYERS)
        points = [[] for _ in range(SUPERLAYERS)]
        if active:
            for j in range(SUPERLAYERS):
                phi_pred, reachable = phi_prediction(tables, j, phi0, omega)
                window = tables["window", j][(omega >> 6) & 255]
                inside = []
                for m in range(SEGMENTS):
                    seg_valid = frame["segments"][j][m][0]
                    link = 2 * j + m // 4
                    if not seg_valid or unusable >> link & 1 or not reachable:
                        continue
                    offset = signed(phi_seg[j][m] - phi_pred, 16)
                    if abs(offset) <= window:
                        inside.append((abs(offset), m, offset))
                inside.sort()
                points[j] = [(m, candidate_z(j, offset)) for _, m, offset in inside[:2]]
            mask, choice = select(points)
            z = [points[j][choice[j]][1] if points[j] else 0 for j in range(SUPERLAYERS)]
            result["hit_mask"] = mask
            result["segment_index"] = [points[j][choice[j]][0] if points[j] else 0
                                       for j in range(SUPERLAYERS)]
            fitted, z0, cot_theta = fit(tables, omega, mask, z)
            if fitted:
                result.update(fit_valid=1, z0=z0, cot_theta=cot_theta)
        lanes.append(result)
    return lanes


# packing, as in ztrig_pkg

def pack_fields(fields):
    value = 0
    for width, field in fields:
        value = value << width | (field & ((1 << width) - 1))
    return value


def pack_aligned(frame):
    axial = 0
    for lane in reversed(range(LANES)):
        valid, phi0, omega, time_ns = frame["tracks"][lane]
        body = pack_fields([(1, valid), (16, phi0), (14, omega), (9, time_ns), (12, 0)])
        axial = axial << AXIAL_BODY | body
    stereo = 0
    for link in reversed(range(8)):
        j, half = divmod(link, 2)
        body = 0
        for position in range(4):
            valid, wire, drift, left = frame["segments"][j][4 * half + position]
            body = body << 22 | pack_fields([(1, valid), (9, wire), (8, drift), (1, left), (3, 0)])
        stereo = stereo << STEREO_BODY | body << 2
    return pack_fields([(1, 1), (20, frame["frame"]), (13, frame["unusable"]),
                        (LANES * AXIAL_BODY, axial), (8 * STEREO_BODY, stereo)])


def pack_result(frame, lanes):
    fields = [(1, 1), (20, frame["frame"]), (13, frame["unusable"])]
    for lane in reversed(range(LANES)):
        r = lanes[lane]
        fields += [(1, r["track_valid"]), (9, r["time_ns"]), (1, r["fit_valid"]), (16, r["z0"]),
                   (12, r["cot_theta"]), (4, r["hit_mask"])]
        fields += [(3, r["segment_index"][j]) for j in reversed(range(SUPERLAYERS))]
    return pack_fields(fields)


# stimulus

def empty_frame(number):
    return dict(frame=number, unusable=0, tracks=[(0, 0, 0, 0)] * LANES,
                segments=[[(0, 0, 0, 0)] * SEGMENTS for _ in range(SUPERLAYERS)])


def segment_near(j, target):
    """Segment (valid, wire, drift, left) whose phi lies closest to target."""
    wires = [160, 192, 256, 320][j]
    best = None
    centre = (target * wires) >> 16
    for wire in range(max(centre - 3, 0), min(centre + 4, wires)):
        for left in (0, 1):
            for drift in range(256):
                error = abs(signed(segment_phi(j, wire, drift, left) - target, 16))
                if best is None or error < best[0]:
                    best = (error, (1, wire, drift, left))
    return best[1]


def segment_at_z(tables, j, phi0, omega, z_cm):
    """Segment whose offset from the track's prediction gives about z_cm."""
    phi_pred, _ = phi_prediction(tables, j, phi0, omega)
    offset = round(z_cm * 32 * 1024 / STEREO[j])
    return segment_near(j, (phi_pred + offset) & 0xFFFF)


def put(frame, j, m, segment):
    frame["segments"][j] = list(frame["segments"][j])
    frame["segments"][j][m] = segment


def directed_cases(tables):
    cases = []

    frame = empty_frame(0x00001)
    cases.append(("empty", frame))

    frame = empty_frame(0x00002)
    frame["unusable"] = 0x1000
    frame["tracks"] = [(1, 12000, 900, 77), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    put(frame, 2, 5, segment_at_z(tables, 2, 12000, 900, 12.0))
    cases.append(("one point", frame))

    frame = empty_frame(0x00003)
    frame["tracks"] = [(0, 0, 0, 0), (1, 30000, -1500, 200), (0, 0, 0, 0), (0, 0, 0, 0)]
    put(frame, 0, 1, segment_at_z(tables, 0, 30000, -1500, -20.0))
    put(frame, 3, 6, segment_at_z(tables, 3, 30000, -1500, 25.0))
    cases.append(("two points", frame))

    # Two tracks from z = 40 cm whose segments interleave: the nearest
    # segment gives lane 0 the z values 5, 40, 5, 40.
    frame = empty_frame(0x00004)
    frame["tracks"] = [(1, 20000, 300, 100), (1, 20150, 300, 104), (0, 0, 0, 0), (0, 0, 0, 0)]
    for j in range(SUPERLAYERS):
        put(frame, j, 0, segment_at_z(tables, j, 20000, 300, 40.0))
        put(frame, j, 4, segment_at_z(tables, j, 20150, 300, 40.0))
    put(frame, 0, 1, segment_at_z(tables, 0, 20000, 300, 5.0))
    put(frame, 2, 2, segment_at_z(tables, 2, 20000, 300, 5.0))
    cases.append(("selection example", frame))

    # identical segments tie on abs(offset) and on score
    frame = empty_frame(0x00005)
    frame["tracks"] = [(0, 0, 0, 0), (0, 0, 0, 0), (1, 45000, 2000, 300), (0, 0, 0, 0)]
    for j in range(SUPERLAYERS):
        segment = segment_at_z(tables, j, 45000, 2000, -8.0)
        put(frame, j, 6, segment)
        put(frame, j, 3, segment)
    cases.append(("ties", frame))

    # a segment either side of the prediction at the same distance
    frame = empty_frame(0x00006)
    frame["tracks"] = [(1, 8000, 0, 50), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    phi_pred, _ = phi_prediction(tables, 2, 8000, 0)
    for distance in range(40, 400):
        above = segment_near(2, (phi_pred + distance) & 0xFFFF)
        below = segment_near(2, (phi_pred - distance) & 0xFFFF)
        if (segment_phi(2, *above[1:]) == (phi_pred + distance) & 0xFFFF
                and segment_phi(2, *below[1:]) == (phi_pred - distance) & 0xFFFF):
            put(frame, 2, 7, above)
            put(frame, 2, 1, below)
            break
    else:
        raise RuntimeError("no exact tie found")
    put(frame, 0, 2, segment_at_z(tables, 0, 8000, 0, 3.0))
    cases.append(("offset tie", frame))

    # predictions just below 2^16 with segments just above zero, and the reverse
    frame = empty_frame(0x00007)
    frame["tracks"] = [(1, 65530, 0, 10), (1, 3, 0, 20), (0, 0, 0, 0), (0, 0, 0, 0)]
    for j in range(SUPERLAYERS):
        toward = 6.0 if STEREO[j] > 0 else -6.0
        put(frame, j, 0, segment_at_z(tables, j, 65530, 0, toward))
        put(frame, j, 4, segment_at_z(tables, j, 3, 0, -toward))
    cases.append(("wrapped offset", frame))

    # steep track, cot theta saturates
    frame = empty_frame(0x00008)
    frame["tracks"] = [(0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (1, 33000, 100, 500)]
    put(frame, 0, 0, segment_at_z(tables, 0, 33000, 100, -81.0))
    put(frame, 1, 0, segment_at_z(tables, 1, 33000, 100, 81.0))
    cases.append(("saturated cot theta", frame))

    # masked links and an unreachable superlayer have no effect beyond their own
    frame = empty_frame(0x00009)
    frame["unusable"] = (1 << 2) | (1 << 9)
    frame["tracks"] = [(1, 1000, 50, 1), (1, 1000, 50, 2), (0, 0, 0, 0), (0, 0, 0, 0)]
    for j in range(SUPERLAYERS):
        put(frame, j, 0, segment_at_z(tables, j, 1000, 50, 1.0))
        put(frame, j, 5, segment_at_z(tables, j, 1000, 50, 2.0))
    cases.append(("masked links", frame))

    # lane 0 alone, for the ECC checks
    frame = empty_frame(0x0000A)
    frame["tracks"] = [(1, 12345, 900, 5), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
    for j in range(SUPERLAYERS):
        put(frame, j, 2, segment_at_z(tables, j, 12345, 900, 10.0 + 2 * j))
    cases.append(("ecc", frame))

    # lanes 1 and 3 alone, for the ECC checks of the upper table halves
    frame = empty_frame(0x0000B)
    frame["tracks"] = [(0, 0, 0, 0), (1, 30000, -1500, 6), (0, 0, 0, 0), (1, 50000, 2600, 7)]
    for j in range(SUPERLAYERS):
        put(frame, j, 2, segment_at_z(tables, j, 30000, -1500, -12.0 + 2 * j))
        put(frame, j, 5, segment_at_z(tables, j, 50000, 2600, 14.0 - 2 * j))
    cases.append(("ecc odd lanes", frame))

    # every lane busy, eight segments per superlayer
    frame = empty_frame(0xFFFFF)
    generator = random.Random(7)
    frame["tracks"] = [(1, 5000 + 40 * lane, -800 + 30 * lane, 100 + lane) for lane in range(LANES)]
    for j in range(SUPERLAYERS):
        for m in range(SEGMENTS):
            lane = m % LANES
            put(frame, j, m, segment_at_z(tables, j, 5000 + 40 * lane, -800 + 30 * lane,
                                          generator.uniform(-30, 30)))
    cases.append(("full frame", frame))
    return cases


def random_frame(tables, generator, number):
    frame = empty_frame(number)
    frame["unusable"] = generator.getrandbits(ALL_LINKS) if generator.random() < 0.1 else 0
    tracks = []
    for _ in range(LANES):
        if generator.random() < 0.8:
            tracks.append((1, generator.getrandbits(16), generator.randint(-8192, 8191),
                           generator.getrandbits(9)))
        else:
            tracks.append((0, generator.getrandbits(16), generator.randint(-8192, 8191),
                           generator.getrandbits(9)))
    frame["tracks"] = tracks
    for j in range(SUPERLAYERS):
        for m in range(SEGMENTS):
            choice = generator.random()
            if choice < 0.5 and any(t[0] for t in tracks):
                lane = generator.choice([k for k in range(LANES) if tracks[k][0]])
                _, phi0, omega, _ = tracks[lane]
                segment = segment_at_z(tables, j, phi0, omega, generator.uniform(-85, 85))
            elif choice < 0.8:
                segment = (1, generator.randrange([160, 192, 256, 320][j]),
                           generator.getrandbits(8), generator.getrandbits(1))
            else:
                segment = (generator.getrandbits(1), generator.getrandbits(9),
                           generator.getrandbits(8), generator.getrandbits(1))
            put(frame, j, m, segment)
    return frame


def unit_vectors(tables, generator, count):
    """Lines for tb_units: candidate z per superlayer, then fits from given points."""
    lines = []
    offsets = [32767, -32768, 4095, -4095, 0, 1, -1, 1000]
    offsets += [generator.randint(-32768, 32767) for _ in range(count)]
    for offset in offsets:
        lines.append("z %d %s" % (offset & 0xFFFF, " ".join(
            "%d" % (candidate_z(j, offset) & 0xFFFF) for j in range(SUPERLAYERS))))
    fits = [(0, 0b0011, [-32768, 32767, 0, 0]), (100, 0b0011, [32767, -32768, 0, 0]),
            (-300, 0b1111, [32767] * 4), (-8192, 0b1111, [-32768] * 4),
            (8191, 0b1001, [-32768, 0, 0, 32767]), (0, 0b0001, [500, 0, 0, 0]),
            (0, 0b0000, [0, 0, 0, 0]), (77, 0b0110, [0, 120, -120, 0])]
    for _ in range(count):
        mask = generator.getrandbits(4)
        fits.append((generator.randint(-8192, 8191), mask,
                     [generator.randint(-32768, 32767) if mask >> j & 1 else 0
                      for j in range(SUPERLAYERS)]))
    for omega, mask, z in fits:
        fitted, z0, cot_theta = fit(tables, omega, mask, z)
        lines.append("fit %d %d %s %d %d %d" % (omega & 0x3FFF, mask,
                                                " ".join("%d" % (v & 0xFFFF) for v in z),
                                                int(fitted), z0 & 0xFFFF, cot_theta & 0xFFF))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder with the table hex files")
    parser.add_argument("--output", required=True, help="case file to write")
    parser.add_argument("--ecc-output", help="write the ECC cases' indices and their table addresses")
    parser.add_argument("--unit-output", help="write the candidate z and fit vectors")
    parser.add_argument("--random", type=int, default=200, help="random frames after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    tables = load_tables(args.tables)
    cases = directed_cases(tables)
    generator = random.Random(args.seed)
    for number in range(args.random):
        cases.append(("random %d" % number, random_frame(tables, generator, 0x100 + number)))

    if args.unit_output:
        with open(args.unit_output, "w") as f:
            f.write("\n".join(unit_vectors(tables, random.Random(args.seed), args.random)) + "\n")

    if args.ecc_output:
        index = [name for name, _ in cases].index("ecc")
        omega = cases[index][1]["tracks"][0][2]
        with open(args.ecc_output, "w") as f:
            f.write("%d %d %d %d %d\n" % (index, (omega >> 5) & 511, (omega >> 6) & 255,
                                          (omega >> 5) & 511, recip_address(tables, omega, 15)))
            index = [name for name, _ in cases].index("ecc odd lanes")
            lane1 = cases[index][1]["tracks"][1][2]
            lane3 = cases[index][1]["tracks"][3][2]
            f.write("%d %d %d %d %d %d\n" % (index, (lane1 >> 5) & 511, (lane3 >> 5) & 511,
                                             (lane3 >> 6) & 255, recip_address(tables, lane1, 15),
                                             recip_address(tables, lane3, 15)))

    with open(args.output, "w") as f:
        for name, frame in cases:
            lanes = process(tables, frame)
            f.write("%0241x %064x %s\n" % (pack_aligned(frame), pack_result(frame, lanes),
                                          name.replace(" ", "_")))
    return 0


if __name__ == "__main__":
    sys.exit(main())

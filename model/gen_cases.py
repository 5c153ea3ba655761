import sys
from pathlib import Path

import numpy as np

import cpr_model as cpr

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

POSITIONS = cpr.LANES * cpr.LANE_POSITIONS
AMPLITUDE = 45
DRAIN_CYCLES = 48
FLAG_CORE_RESET = 1
FLAG_ALTERNATE_TABLES = 2
ALTERNATE_EXTRA_DEGREES = 5.0

QUADRANT_POINTS = np.array([1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j])
GRAY_TO_STEP = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}

READBACK = (cpr.ADDR_TAP_XX, cpr.ADDR_TAP_XY, cpr.ADDR_TAP_YX, cpr.ADDR_TAP_YY,
            cpr.ADDR_PHASE_X, cpr.ADDR_PHASE_Y, cpr.ADDR_TAKEN_COUNT)


# TRAFFIC
class Transmitter:
    """Differential QPSK encoder of both polarizations."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.quadrant = [0, 0]

    def encode(self, pol, bits):
        steps = np.array([GRAY_TO_STEP[int(value)] for value in bits])
        quadrants = (self.quadrant[pol] + np.cumsum(steps)) % 4
        if len(quadrants):
            self.quadrant[pol] = int(quadrants[-1])
        return AMPLITUDE * QUADRANT_POINTS[quadrants]


def prbs15(count, state=0x7FFF):
    bits = np.empty(count, dtype=np.int64)
    for index in range(count):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits[index] = feedback
    return bits


def quantize(values):
    real = np.clip(np.floor(values.real + 0.5), -64, 63).astype(np.int64)
    imag = np.clip(np.floor(values.imag + 0.5), -64, 63).astype(np.int64)
    return real, imag


def channel(symbols, phase_degrees, mixing_degrees, noise_sigma, rng):
    """Carrier phase per polarization, then a fixed polarization rotation and noise."""
    rotated = [symbols[pol] * np.exp(1j * np.radians(phase_degrees[pol])) for pol in range(2)]
    angle = np.radians(mixing_degrees)
    received = [np.cos(angle) * rotated[0] - np.sin(angle) * rotated[1],
                np.sin(angle) * rotated[0] + np.cos(angle) * rotated[1]]
    if noise_sigma > 0:
        for pol in range(2):
            count = len(received[pol])
            received[pol] = received[pol] + noise_sigma * (rng.standard_normal(count)
                                                           + 1j * rng.standard_normal(count))
    return received


def noise_sigma_for(snr_db):
    return np.sqrt(2 * AMPLITUDE ** 2 / 10 ** (snr_db / 10) / 2)


def segment(valid, transmitter, rng, data=None, phase=(0.0, 0.0), drift=(0.0, 0.0),
            phase_track=None, mixing=0.0, snr_db=None, flags=0, regs=((cpr.ADDR_CONTROL, 3),)):
    """Build one segment from its traffic cycles and append the drain bubbles."""
    valid = np.concatenate([np.asarray(valid, dtype=bool), np.zeros(DRAIN_CYCLES, dtype=bool)])
    cycles = len(valid)
    taken = int(np.count_nonzero(valid))
    symbol_count = taken * POSITIONS

    if flags & FLAG_CORE_RESET:
        transmitter.reset()
    if data is None:
        data = rng.integers(0, 4, size=(2, symbol_count))
    symbols = [transmitter.encode(pol, data[pol]) for pol in range(2)]

    progress = np.arange(symbol_count) / max(symbol_count, 1)
    phase_degrees = [phase[pol] + drift[pol] * progress for pol in range(2)]
    if phase_track is not None:
        phase_degrees = phase_track(np.arange(symbol_count))
    sigma = noise_sigma_for(snr_db) if snr_db is not None else 0.0
    received = channel(symbols, phase_degrees, mixing, sigma, rng)

    # bubbles carry random data to check that it is ignored
    stimulus = rng.integers(-64, 64, size=(4, cycles, POSITIONS))
    for pol in range(2):
        real, imag = quantize(received[pol])
        stimulus[2 * pol][valid] = real.reshape(taken, POSITIONS)
        stimulus[2 * pol + 1][valid] = imag.reshape(taken, POSITIONS)

    return {
        "flags": flags,
        "regs": list(regs),
        "valid": valid,
        "stimulus": stimulus,
        "data": data,
        "sent": symbols,
        "phase": phase_degrees,
    }


# MODEL RUN
def run_scenario(segments):
    model = cpr.CprModel()
    tables = cpr.table_image()
    alternate = cpr.table_image(ALTERNATE_EXTRA_DEGREES)
    model.load_tables(tables)
    for item in segments:
        model.write(cpr.ADDR_CONTROL, 0)
        if item["flags"] & FLAG_CORE_RESET:
            model.core_reset()
            model.write(cpr.ADDR_CONTROL, 0)
        if item["flags"] & FLAG_ALTERNATE_TABLES:
            model.load_tables(alternate)
        for address, data in item["regs"]:
            if model.write(address, data) != cpr.OKAY:
                raise RuntimeError(f"register write {address:#x} refused")
        if item["regs"][-1][0] != cpr.ADDR_CONTROL or not model.run:
            raise RuntimeError("the last register write must set RUN")

        item["level"] = model.decision_level
        item["results"] = model.run_segment(item["valid"], *item["stimulus"])

        model.write(cpr.ADDR_CONTROL, int(model.adapt) << 1)
        item["readback"] = [(address, model.read(address)[0]) for address in READBACK]
    return segments


def decoded_bits(results, pol):
    return np.array([value for cycle in results for value in cycle.bits[pol]], dtype=np.int64)


def soft_values(results, pol):
    return np.array([value for cycle in results for value in cycle.soft[pol]], dtype=np.int64)


def bit_errors(item, skip_first):
    errors = 0
    for pol in range(2):
        mismatch = decoded_bits(item["results"], pol) != item["data"][pol]
        if skip_first:
            mismatch = mismatch[1:]
        errors += int(np.count_nonzero(mismatch))
    return errors


def rms_error(item, pol, fraction=0.25):
    soft = soft_values(item["results"], pol)
    tail = soft[-max(1, int(len(soft) * fraction)):]
    level = item["level"]
    return float(np.sqrt(np.mean((np.abs(tail) - level) ** 2)))


def summary_line(index, item):
    taken = len(item["results"])
    readback = dict(item["readback"])
    skip = bool(item["flags"] & FLAG_CORE_RESET)
    taps = " ".join(f"{readback[address]:08x}" for address in READBACK[:4])
    return (f"  seg{index}: cycles {len(item['valid'])}, taken {taken}, "
            f"bit errors {bit_errors(item, skip)}, "
            f"rms error x {rms_error(item, 0):.2f} y {rms_error(item, 1):.2f}, "
            f"phase x {readback[cpr.ADDR_PHASE_X]} y {readback[cpr.ADDR_PHASE_Y]}, taps {taps}")


# SCENARIOS
def workload():
    rng = np.random.default_rng(1001)
    transmitter = Transmitter()
    return [segment(np.ones(3000, dtype=bool), transmitter, rng, phase=(12.0, -20.0),
                    drift=(40.0, -30.0), mixing=10.0, snr_db=15.0, flags=FLAG_CORE_RESET)]


def offsets():
    rng = np.random.default_rng(1002)
    transmitter = Transmitter()
    return [segment(np.ones(400, dtype=bool), transmitter, rng, phase=(degrees, degrees),
                    flags=FLAG_CORE_RESET, regs=[(cpr.ADDR_CONTROL, 1)])
            for degrees in (0.0, 10.0, 44.0)]


def bubble_pattern(rng, cycles):
    valid = []
    gap_kinds = ("single", "double", "long")
    while len(valid) < cycles:
        valid += [True] * int(rng.integers(3, 40))
        kind = gap_kinds[int(rng.integers(0, 3))]
        length = {"single": 1, "double": 2}.get(kind) or int(rng.integers(6, 13))
        valid += [False] * length
    return np.array(valid[:cycles])


def bubbles():
    rng = np.random.default_rng(1003)
    transmitter = Transmitter()
    valid = bubble_pattern(rng, 2500)
    symbol_count = int(np.count_nonzero(valid)) * POSITIONS
    stream = prbs15(2 * symbol_count + 20000)
    data = np.array([2 * stream[0::2][:symbol_count] + stream[1::2][:symbol_count],
                     2 * stream[20000::2][:symbol_count] + stream[20001::2][:symbol_count]])

    # X sways between 43 and 47 degrees, so a lost phase state slips a quarter turn
    def track(index):
        return [45.0 + 2.0 * np.sin(2 * np.pi * index / 3000.0), 20.0 + 6.0 * index / symbol_count]

    item = segment(valid, transmitter, rng, data=data, phase_track=track, snr_db=30.0,
                   flags=FLAG_CORE_RESET)
    return [item]


LATENCY_CYCLE = 300
LATENCY_POSITION = 1


def latency_pattern():
    # Bubbles around the changed cycle keep it out of every other window, and
    # the one at cycle 100 makes cycle 300 the subsampled turn of position 1.
    # Bubbles around the first cycle that uses the new taps keep the window's
    # lookahead from showing the change early, so the ports show the loop.
    valid = np.ones(605, dtype=bool)
    valid[[100, LATENCY_CYCLE - 2, LATENCY_CYCLE - 1, LATENCY_CYCLE + 1, LATENCY_CYCLE + 2]] = False
    first_use = LATENCY_CYCLE + cpr.FIRST_USE_DELAY
    valid[[first_use - 2, first_use - 1, first_use + 1, first_use + 2]] = False
    return valid


def latency():
    rng = np.random.default_rng(1004)
    transmitter = Transmitter()
    regs = [(cpr.ADDR_STEP, 4), (cpr.ADDR_CONTROL, 3)]
    first = segment(latency_pattern(), transmitter, rng, phase=(15.0, -25.0), snr_db=15.0,
                    flags=FLAG_CORE_RESET, regs=regs)
    second = {key: (value.copy() if isinstance(value, np.ndarray) else value)
              for key, value in first.items()}
    second["stimulus"][0][LATENCY_CYCLE, LATENCY_POSITION] = 63
    second["stimulus"][1][LATENCY_CYCLE, LATENCY_POSITION] = 63
    return [first, second]


def resets():
    rng = np.random.default_rng(1005)
    transmitter = Transmitter()
    items = []
    for index in range(2):
        valid = rng.random(800) > 0.03
        items.append(segment(valid, transmitter, rng, phase=(30.0 - 50.0 * index, 5.0),
                             drift=(10.0, -10.0), mixing=10.0, snr_db=15.0,
                             flags=FLAG_CORE_RESET))
    return items


def reload():
    rng = np.random.default_rng(1006)
    transmitter = Transmitter()
    return [segment(np.ones(500, dtype=bool), transmitter, rng, phase=(-8.0, 33.0),
                    snr_db=20.0, flags=flags)
            for flags in (FLAG_CORE_RESET, FLAG_ALTERNATE_TABLES)]


def quiet():
    rng = np.random.default_rng(1007)
    transmitter = Transmitter()
    # TAP_XY is written without its sign bits, which the write ignores
    regs = [(cpr.ADDR_TAP_XX, 0x001E_038E),
            (cpr.ADDR_TAP_XY, 0x0019_0FD8),
            (cpr.ADDR_TAP_YX, 0xFFEC_0023),
            (cpr.ADDR_TAP_YY, 0xFFE4_0384),
            (cpr.ADDR_STEP, 3),
            (cpr.ADDR_DECISION_LEVEL, 80),
            (cpr.ADDR_CONTROL, 3)]
    return [segment(np.ones(300, dtype=bool), transmitter, rng, phase=(5.0, -12.0),
                    snr_db=30.0, flags=FLAG_CORE_RESET, regs=regs)]


# Point pairs whose fourth powers cancel exactly with the reset taps (z = 2e).
# A cycle made of such pairs adds nothing to the window though its symbols are
# not zero, so a window of five of them is empty and its soft values still show
# the rotation factor that the empty window gives.
CANCELLING_PAIRS = (((0, 58), (41, 41)), ((0, -58), (-41, -41)),
                    ((61, 10), (36, 50)), ((-61, -10), (-36, -50)))


def cancelling_cycle(rng):
    """Inputs of one cycle, shaped as one cycle of the stimulus, whose partial sums are zero."""
    fields = np.zeros((4, POSITIONS), dtype=np.int64)
    for pol in range(2):
        order = rng.permutation(POSITIONS)
        for pair in range(POSITIONS // 2):
            first, second = CANCELLING_PAIRS[int(rng.integers(0, len(CANCELLING_PAIRS)))]
            for point, position in zip((first, second), order[2 * pair:2 * pair + 2]):
                fields[2 * pol][position] = point[0]
                fields[2 * pol + 1][position] = point[1]
    return fields


def empty_window_segment(rng, transmitter):
    """Traffic at a few carrier phases, broken by runs of cancelling cycles and bubbles."""
    kinds = []
    phases = []
    for block, degrees in enumerate((33.0, 51.0, 77.0, 14.0, 62.0, 28.0, 40.0, 86.0)):
        for run in (3, 5, 8, 6):
            traffic = int(rng.integers(14, 24))
            kinds += ["traffic"] * traffic
            phases += [degrees] * traffic
            if (block + run) % 3 == 0:
                kinds += ["bubble"] * 2
                phases += [degrees] * 2
            kinds += ["cancel"] * run
            phases += [degrees] * run
    kinds = np.array(kinds)
    valid = kinds != "bubble"

    item = segment(valid, transmitter, rng, snr_db=30.0, flags=FLAG_CORE_RESET,
                   phase_track=lambda index: [np.repeat(np.array(phases)[valid], POSITIONS)[index]] * 2,
                   regs=[(cpr.ADDR_CONTROL, 1)])
    for cycle in np.flatnonzero(kinds == "cancel"):
        item["stimulus"][:, cycle, :] = cancelling_cycle(rng)
    item["kinds"] = np.concatenate([kinds, np.array(["bubble"] * DRAIN_CYCLES)])
    return item


def phases():
    rng = np.random.default_rng(1008)
    transmitter = Transmitter()
    cycles = 1200

    # X turns forwards and Y backwards through a little more than a full turn
    def track(index):
        progress = index / (cycles * POSITIONS)
        return [10.0 + 400.0 * progress, -10.0 - 400.0 * progress]

    ramp = segment(np.ones(cycles, dtype=bool), transmitter, rng, phase_track=track, mixing=5.0,
                   snr_db=25.0, flags=FLAG_CORE_RESET)
    return [ramp, empty_window_segment(rng, transmitter)]


# SELF-CHECKS
def check_offsets(items):
    passed = True
    for item in items:
        degrees = item["phase"][0][0]
        start = 10 * POSITIONS
        worst_ideal = 0.0
        worst_exact = 0.0
        for pol in range(2):
            soft = soft_values(item["results"], pol)
            measured = (soft[:, 0] + 1j * soft[:, 1])[start:]
            sent = item["sent"][pol][start:] / AMPLITUDE
            real, imag = quantize(item["sent"][pol] * np.exp(1j * np.radians(degrees)))
            exact = (2 * (real + 1j * imag) * np.exp(-1j * np.radians(degrees)))[start:]

            # the estimate may sit a whole quarter turn away, but never drifts
            turns = [1j ** k for k in range(4)]
            rotation = min(turns, key=lambda turn: np.abs(measured - 90 * sent * turn).max())
            ideal_error = measured - 90 * sent * rotation
            exact_error = measured - exact * rotation
            worst_ideal = max(worst_ideal, np.abs(ideal_error.real).max(), np.abs(ideal_error.imag).max())
            worst_exact = max(worst_exact, np.abs(exact_error.real).max(), np.abs(exact_error.imag).max())

        errors = bit_errors(item, skip_first=True)
        verdict = worst_ideal <= 1.0 and errors == 0
        print(f"  offset {degrees:4.1f} deg: worst error {worst_ideal:.2f} LSB from (+-90, +-90), "
              f"{worst_exact:.2f} LSB from the exact derotation of the quantized input, "
              f"bit errors {errors}: {'PASS' if verdict else 'FAIL'}")
        passed &= verdict
    return passed


def gap_lengths(valid):
    lengths = []
    run = 0
    for value in valid:
        if value:
            if run:
                lengths.append(run)
            run = 0
        else:
            run += 1
    return np.array(lengths)


def check_bubbles(items):
    gaps = gap_lengths(items[0]["valid"])
    print(f"  gaps: {np.count_nonzero(gaps == 1)} single, {np.count_nonzero(gaps == 2)} double, "
          f"{np.count_nonzero((gaps >= 6) & (gaps <= 12))} of 6 to 12 cycles")
    errors = bit_errors(items[0], skip_first=True)
    print(f"  decoded bits against PRBS-15 after the first symbol: {errors} errors: "
          f"{'PASS' if errors == 0 else 'FAIL'}")
    return errors == 0


def check_latency(items):
    first, second = (item["results"] for item in items)
    later = [(a, b) for a, b in zip(first, second) if a.cycle > LATENCY_CYCLE]
    subsampled = [cycle.subsampled for cycle in first if cycle.cycle == LATENCY_CYCLE][0]
    taps_differ = next((a.cycle for a, b in later if a.taps != b.taps), None)
    outputs_differ = next((a.cycle for a, b in later if (a.soft, a.bits) != (b.soft, b.bits)), None)

    expected_taps = LATENCY_CYCLE + cpr.FIRST_USE_DELAY
    expected_outputs = expected_taps
    verdict = (subsampled == LATENCY_POSITION and taps_differ == expected_taps
               and outputs_differ == expected_outputs)
    print(f"  cycle {LATENCY_CYCLE} subsamples position {subsampled}; first matrix with the "
          f"changed taps: cycle {taps_differ} (expected {expected_taps}); first differing "
          f"output: cycle {outputs_differ} (expected {expected_outputs}): "
          f"{'PASS' if verdict else 'FAIL'}")
    return verdict


def window_sums(item):
    """S(t) of each cycle and polarization, with the reset taps."""
    model = cpr.CprModel()
    taps = model.taps()
    sums = np.zeros((len(item["valid"]), 2, 2), dtype=np.int64)
    for cycle in np.flatnonzero(item["valid"]):
        outputs = [[], []]
        for position in range(POSITIONS):
            ex = tuple(int(item["stimulus"][bus][cycle, position]) for bus in (0, 1))
            ey = tuple(int(item["stimulus"][bus][cycle, position]) for bus in (2, 3))
            outputs[0].append(cpr.matrix_output(taps["xx"], taps["xy"], ex, ey))
            outputs[1].append(cpr.matrix_output(taps["yx"], taps["yy"], ex, ey))
        sums[cycle] = [model.window_sum(outputs[pol]) for pol in range(2)]
    return sums


def check_phases(items):
    ramp, empty = items
    passed = True
    for pol, name in enumerate("XY"):
        quadrants = sorted({cycle.phase[pol] >> 10 for cycle in ramp["results"]})
        verdict = quadrants == [0, 1, 2, 3]
        print(f"  ramp: phase state of {name} in quadrants {quadrants}: {'PASS' if verdict else 'FAIL'}")
        passed &= verdict
    errors = bit_errors(ramp, skip_first=True)
    print(f"  ramp: decoded bits after the first symbol: {errors} errors: {'PASS' if errors == 0 else 'FAIL'}")
    passed &= errors == 0

    # Empty windows must be taken cycles, some just before a window that is not empty and some
    # just after one, so that the flag of an empty window is seen from both sides.
    sums = window_sums(empty)
    cancelling = empty["kinds"] == "cancel"
    if np.any(sums[cancelling]):
        print("  empty windows: a cancelling cycle has a partial sum: FAIL")
        return False
    padded = np.concatenate([np.zeros((2, 2, 2), dtype=np.int64), sums, np.zeros((4, 2, 2), dtype=np.int64)])
    windows = np.array([padded[cycle:cycle + 5].sum(axis=0) for cycle in range(len(sums) + 2)])
    empty_now = ~windows.any(axis=(1, 2))
    taken = empty["valid"]
    before = int(np.count_nonzero(taken & empty_now[:-2] & ~empty_now[2:]))
    after = int(np.count_nonzero(taken & ~empty_now[:-2] & empty_now[2:]))
    verdict = before >= 8 and after >= 8
    print(f"  empty windows: {int(np.count_nonzero(taken & empty_now[:-2]))} taken, {before} two cycles before "
          f"a full window, {after} full ones two cycles before an empty one: {'PASS' if verdict else 'FAIL'}")
    return passed and verdict


SCENARIOS = {
    "workload": (workload, None),
    "offsets": (offsets, check_offsets),
    "bubbles": (bubbles, check_bubbles),
    "latency": (latency, check_latency),
    "resets": (resets, None),
    "reload": (reload, None),
    "quiet": (quiet, None),
    "phases": (phases, check_phases),
}


# FILES
def write_hex(path, values, digits, counted=True):
    lines = [f"{value:0{digits}x}" for value in values]
    if counted:
        lines.insert(0, f"{len(values):0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def pack(fields, width):
    word = 0
    for offset, value in enumerate(fields):
        word |= (int(value) & ((1 << width) - 1)) << (offset * width)
    return word


def stimulus_words(item):
    field = 7 * POSITIONS
    words = []
    for cycle, valid in enumerate(item["valid"]):
        buses = [pack(item["stimulus"][bus][cycle], 7) for bus in range(4)]
        words.append(pack(buses, field) | int(valid) << (4 * field))
    return words


def expect_words(item):
    soft_field = 8 * POSITIONS
    bits_field = 2 * POSITIONS
    words = []
    for cycle in item["results"]:
        buses = [pack([value[part] for value in cycle.soft[pol]], 8)
                 for pol in range(2) for part in range(2)]
        bits = [pack(cycle.bits[pol], 2) for pol in range(2)]
        words.append(pack(buses, soft_field) | pack(bits, bits_field) << (4 * soft_field))
    return words


def write_scenario(name, items):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    write_hex(folder / "segments.hex", [item["flags"] for item in items], 8)
    for index, item in enumerate(items):
        write_hex(folder / f"seg{index}_regs.hex",
                  [address << 32 | data for address, data in item["regs"]], 12)
        write_hex(folder / f"seg{index}_stim.hex", stimulus_words(item), 32 * cpr.LANE_POSITIONS)
        write_hex(folder / f"seg{index}_expect.hex", expect_words(item), 36 * cpr.LANE_POSITIONS)
        write_hex(folder / f"seg{index}_readback.hex",
                  [address << 32 | data for address, data in item["readback"]], 12)


def main():
    built = {}
    passed = True
    for name, (build, check) in SCENARIOS.items():
        items = run_scenario(build())
        print(f"{name}: {len(items)} segment(s)")
        for index, item in enumerate(items):
            print(summary_line(index, item))
        if check is not None:
            passed &= check(items)
        built[name] = items

    if not passed:
        print("self-check failed, tests/cases left unchanged")
        return 1

    CASES.mkdir(parents=True, exist_ok=True)
    write_hex(CASES / "tables.hex", cpr.table_image(), 8, counted=False)
    write_hex(CASES / "tables_alt.hex", cpr.table_image(ALTERNATE_EXTRA_DEGREES), 8, counted=False)
    for name, items in built.items():
        write_scenario(name, items)
    total = sum(path.stat().st_size for path in CASES.rglob("*.hex"))
    print(f"wrote {CASES} ({total / 1e6:.2f} MB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

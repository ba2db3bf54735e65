import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import make_vectors  # noqa: E402
import txffe_model as model  # noqa: E402


def load(name):
    return json.loads((CASES / name).read_text())


PIN_CASES = load("pin_codes.json")["cases"]
LMS_CASES = load("lms.json")
CAPTURE_CASES = load("capture.json")


# HELPERS

def profile_word(entry):
    offsets = [0] * 16
    for index, value in entry.get("offsets", {}).items():
        offsets[int(index)] = value
    return model.pack_profile(entry["taps"], offsets, entry.get("spare", 0))


def symbol_list(text):
    assert len(text) == model.LANES
    return [int(character) for character in text]


def sample_list(text):
    samples = []
    for token in text.split():
        value, _, count = token.partition("*")
        samples += [int(value)] * int(count or 1)
    return samples


def lanes_of(entry):
    return range(model.LANES) if entry["lanes"] == "all" else entry["lanes"]


def reference_codes(cycles, memory, taps_count):
    """Codes of every cycle from the whole symbol stream, without the pipeline."""
    stream = []
    words = []
    last_select = None
    word = None
    for valid, select, symbols in cycles:
        if valid:
            if select != last_select:
                word = memory[select]
                last_select = select
            words.append(word)
            stream += symbols
        else:
            words.append(None)
            stream += [0] * model.LANES

    def symbol(n):
        return stream[n] if 0 <= n < len(stream) else 0

    def level(value):
        return {0: -3, 1: -1, 2: 1, 3: 3}[value]

    codes = []
    for c, word in enumerate(words):
        if word is None:
            codes.append([128] * model.LANES)
            continue
        taps = []
        for k in range(taps_count):
            tap = (word >> (10 * k)) & 0x3FF
            tap = tap - 1024 if tap >= 512 else tap
            taps.append(max(tap, -511))
        lanes = []
        for j in range(model.LANES):
            n = 16 * c + j
            y = sum(taps[k] * level(symbol(n + 2 - k)) for k in range(taps_count))
            offset = (word >> (128 + 8 * ((symbol(n - 1) << 2) | symbol(n)))) & 0xFF
            offset = offset - 256 if offset >= 128 else offset
            lanes.append(min(255, max(0, 128 + (y + 2) // 4 + offset)))
        codes.append(lanes)
    return codes


# PIN CASES

@pytest.mark.parametrize("case", PIN_CASES, ids=[case["name"] for case in PIN_CASES])
def test_pin_case(case):
    pin = model.Pin(taps=8)
    for number, entry in case["profiles"].items():
        pin.write_profile(int(number), profile_word(entry))

    outputs = []
    steps_since_reset = 0
    for cycle in case["cycles"]:
        if cycle.get("reset"):
            pin.reset()
            steps_since_reset = 0
        if "write" in cycle:
            pin.write_profile(cycle["write"]["profile"], profile_word(cycle["write"]))
        if "write_back" in cycle:
            pin.write_back(cycle["write_back"]["profile"], cycle["write_back"]["taps"])
        update = None
        if "update" in cycle:
            update = (cycle["update"]["profile"], cycle["update"]["taps"])
        codes = pin.step(cycle["valid"], cycle["select"], symbol_list(cycle["symbols"]), cycle.get("reload", False), update)
        if steps_since_reset < model.LATENCY - 1:
            assert codes == [128] * model.LANES
        steps_since_reset += 1
        outputs.append(codes)
    for _ in range(model.LATENCY):
        outputs.append(pin.step(0, 0, [0] * model.LANES))

    for entry in case["expect"]:
        codes = outputs[entry["cycle"] + model.LATENCY - 1]
        for lane in lanes_of(entry):
            assert codes[lane] == entry["code"], f"cycle {entry['cycle']} lane {lane}"

    for entry in case.get("tables", []):
        taps = [model.read_tap(tap) for tap in case["profiles"][str(entry["profile"])]["taps"]]
        assert model.group_tables(taps)[entry["group"]][entry["index"]] == entry["value"]
    for entry in case.get("words", []):
        assert pin.memory[entry["profile"]] == profile_word(entry)


def test_codes_are_128_after_reset():
    pin = model.Pin()
    pin.write_profile(0, model.pack_profile([0, 0, 100, 0, 0, 0, 0, 0], [50] * 16))
    for _ in range(20):
        pin.step(1, 0, [3] * model.LANES)
    pin.reset()
    for _ in range(model.LATENCY - 1):
        assert pin.step(1, 0, [3] * model.LANES) == [128] * model.LANES
    assert pin.step(1, 0, [3] * model.LANES) != [128] * model.LANES


def test_unwritten_profile_is_an_error():
    pin = model.Pin()
    with pytest.raises(ValueError):
        pin.step(1, 3, [0] * model.LANES)


def test_update_must_be_saturated():
    pin = model.Pin()
    with pytest.raises(ValueError):
        pin.update(0, [0, 0, -512, 0, 0, 0, 0, 0])


# DISTRIBUTED ARITHMETIC

@pytest.mark.parametrize("taps_count", range(4, 11))
def test_tables_match_direct_sum(taps_count):
    rng = random.Random(taps_count)
    for _ in range(200):
        taps = [rng.choice((-511, 511, rng.randint(-511, 511))) for _ in range(taps_count)]
        tables = model.group_tables(taps)
        assert len(tables) == (taps_count + 3) // 4
        window = [rng.randrange(4) for _ in range(taps_count)]
        assert model.fir_tables(tables, window) == model.fir_direct(taps, window)


def test_table_entries_fit_12_bits():
    for taps in ([-511] * 4, [511] * 4, [-512] * 4):
        entries = model.group_tables([model.read_tap(tap) for tap in taps])[0]
        assert -2048 <= min(entries) and max(entries) <= 2047
    with pytest.raises(ValueError):
        model.group_tables([-512] * 4)


# PROFILE WORD

def test_profile_word_fields():
    word = model.pack_profile([-512, 511, -1, 0, 1, 2, 3, 4], [-128, 127] + [0] * 14, spare=0xABC)
    assert word & 0x3FF == 0x200
    assert (word >> 10) & 0x3FF == 0x1FF
    assert (word >> 80) & 0xFFF == 0xABC
    assert (word >> 128) & 0xFFFF == 0x7F80
    assert model.profile_taps(word) == [-512, 511, -1, 0, 1, 2, 3, 4]
    assert model.profile_offsets(word)[:2] == [-128, 127]

    replaced = model.replace_taps(word, [5] * 8)
    assert model.profile_taps(replaced) == [5] * 8
    assert replaced >> 80 == word >> 80


# PIN AGAINST THE WHOLE STREAM

@pytest.mark.parametrize("taps_count", (4, 8, 10))
def test_pin_matches_stream_reference(taps_count):
    rng = random.Random(100 + taps_count)
    memory = {}
    pin = model.Pin(taps=taps_count)
    for number in range(4):
        taps = [rng.randint(-512, 511) // 4 for _ in range(taps_count)]
        offsets = [rng.randint(-128, 127) // 4 for _ in range(16)]
        memory[number] = model.pack_profile(taps, offsets)
        pin.write_profile(number, memory[number])

    cycles = []
    select = 0
    for c in range(300):
        valid = rng.random() > 0.1
        if rng.random() < 0.15:
            select = rng.randrange(4)
        cycles.append((valid, select if valid else rng.randrange(64), [rng.randrange(4) for _ in range(16)]))

    outputs = [pin.step(*cycle) for cycle in cycles]
    outputs += [pin.step(0, 0, [0] * 16) for _ in range(model.LATENCY - 1)]
    assert outputs[model.LATENCY - 1:] == reference_codes(cycles, memory, taps_count)


# LMS ENGINE

@pytest.mark.parametrize("entry", LMS_CASES["rounding"], ids=lambda entry: str(entry["accumulator"]))
def test_lms_rounding(entry):
    assert model.lms_tap(entry["accumulator"]) == entry["tap"]


def test_lms_seed():
    for entry in LMS_CASES["seeds"]:
        assert model.lms_seed(entry["taps"]) == entry["accumulators"]


@pytest.mark.parametrize("entry", LMS_CASES["points"], ids=lambda entry: entry["name"])
def test_lms_point(entry):
    accumulators = model.lms_point(model.lms_seed(entry["taps"]), entry["x"], entry["g"], entry["regressors"], entry["mu"])
    assert accumulators == entry["accumulators"]
    assert [model.lms_tap(value) for value in accumulators] == entry["rounded"]


@pytest.mark.parametrize("entry", LMS_CASES["sweeps"], ids=lambda entry: entry["name"])
def test_lms_sweep(entry):
    points = [(point["x"], point["g"], point["regressors"]) for point in entry["points"]]
    events = model.lms_sweep(entry["taps"], points, entry["mu"], entry["passes"], entry.get("stop_after"))
    assert [[kind, taps] for kind, taps in events] == entry["events"]


def test_lms_sweep_through_pin():
    pin = model.Pin()
    pin.write_profile(7, model.pack_profile([0, 0, 0, 0, 0, 0, 0, 0], [9] * 16))
    points = [(-16384, 0, [0, 0, 1000, 0, 0, 0, 0, 0])] * 2
    for kind, taps in model.lms_sweep(pin.effective_taps(7), points, 64, passes=2):
        if kind == "update":
            pin.update(7, taps)
        else:
            pin.write_back(7, taps)
    assert pin.last_update is None
    assert model.profile_taps(pin.memory[7]) == [0, 0, 4, 0, 0, 0, 0, 0]
    assert model.profile_offsets(pin.memory[7]) == [9] * 16


# CAPTURE AND STAGING

@pytest.mark.parametrize("entry", CAPTURE_CASES["averages"], ids=lambda entry: entry["name"])
def test_average(entry):
    samples = [[sample_list(text) for text in one_pass] for one_pass in entry["samples"]]
    sums = model.average(samples, entry["n"], entry["m"])
    assert sums == entry["sums"]
    assert [model.stage_value(total, entry["n"], entry["m"]) for total in sums] == entry["staged"]


def test_stage_values():
    for entry in CAPTURE_CASES["stage_values"]:
        assert model.stage_value(entry["sum"], entry["n"], entry["m"]) == entry["value"], entry["worked"]


def test_refused_starts():
    for entry in CAPTURE_CASES["refused"]:
        samples = [[[0] * (1 << entry["n"])]] * (1 << entry["m"])
        with pytest.raises(model.CaptureRefused):
            model.average(samples, entry["n"], entry["m"])
    assert model.average([[[0]]] * (1 << 20), 0, 20) == [0]


def test_samples_and_eligibility():
    for entry in CAPTURE_CASES["samples"]:
        assert model.sample_value(entry["raw"]) == entry["value"]
    for entry in CAPTURE_CASES["eligible"]:
        assert model.eligible_samples(entry["stream"], entry["settle"], entry["count"]) == entry["taken"]


def test_staged_word():
    for entry in CAPTURE_CASES["staged_words"]:
        assert model.staged_word(entry["values"]) == int(entry["word"], 16)


# BENCH VECTORS

def vector_lines(files, name):
    lines = files[name].splitlines()
    assert lines[0].startswith("//")
    return lines[1:]


def test_vectors_are_current():
    files = make_vectors.build()
    folder = CASES / "vectors"
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"{name} is stale, rerun model/make_vectors.py"
    assert sum(len(text) for text in files.values()) < 200_000


def test_vectors_match_stream_reference():
    files = {name: (CASES / "vectors" / name).read_text() for name in ("profiles.hex", "stimulus.hex", "expected.hex", "count.txt")}
    taps_count = make_vectors.package_taps()
    count = int(files["count.txt"])

    memories = [{} for _ in range(model.PINS)]
    for line in vector_lines(files, "profiles.hex"):
        assert len(line) == 67
        value = int(line, 16)
        memories[value >> 264][(value >> 256) & 0xFF] = value & ((1 << 256) - 1)

    stimulus = vector_lines(files, "stimulus.hex")
    expected = vector_lines(files, "expected.hex")
    assert len(stimulus) == len(expected) == count
    assert all(len(line) == 77 for line in stimulus)
    assert all(len(line) == 256 for line in expected)

    buses = [int(line, 16) for line in stimulus]
    valid = [(bus >> 304) & 1 for bus in buses]
    assert all(bus >> 305 == 0 for bus in buses)
    assert 0 < valid.count(0) < count // 10
    dac = [int(line, 16) for line in expected]

    selects_seen = []
    for pin in range(model.PINS):
        cycles = []
        for bus in buses:
            select = model.bus_select(bus >> 256, pin)
            symbols = model.bus_symbols(bus, pin)
            cycles.append(((bus >> 304) & 1, select, symbols))
        codes = reference_codes(cycles, memories[pin], taps_count)
        for c in range(count):
            lanes = [(dac[c] >> (128 * pin + 8 * j)) & 0xFF for j in range(model.LANES)]
            assert lanes == codes[c], f"pin {pin} cycle {c}"
        selects_seen.append({select for v, select, _ in cycles if v})

    assert any(len(seen) == 1 for seen in selects_seen)
    assert all(len(seen) >= 3 for seen in selects_seen if len(seen) > 1)

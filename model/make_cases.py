#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : test vector generator for the testbench
# -----------------------------------------------------------------------------
import random
import sys
import tomllib
from collections import Counter
from pathlib import Path

from coefficients import HB2_TAPS, HB3_TAPS, halfband_taps
from ddc_model import DECIMATION_FIELD, UNIT, Settings, cosine, rnd, run_network, sine

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
CASES_FILE = CASES_DIR / "cases.toml"

NETWORK_BASE = {"a": 0x10, "b": 0x20}
OFFSET_NCO_FREQ = 0x0
OFFSET_DECIMATION = 0x1
OFFSET_TIMING_INTERVAL = 0x2
OFFSET_TIMING_GAINS = 0x3
OFFSET_AGC_TARGET = 0x4
OFFSET_AGC_GAINS = 0x5

LANE_MAX = 2047
LANE_MIN = -2048

REGISTER_DEFAULTS = {
    "decimation": 2,
    "nco": 0.0,
    "interval": 1.0,
    "kp": 10,
    "ki": 16,
    "target": 0x400,
    "ka": 6,
    "kg": 4,
}
NETWORK_KEYS = set(REGISTER_DEFAULTS) | {"samples", "tones", "noise", "peaks", "events"}
STAT_NAMES = ("hb1", "hb2", "hb3", "farrow", "gardner", "accumulator", "interval",
              "gain", "agc_error", "gain_clamp", "network_reset")


# -----------------------------------------------------------------------------
# Register values
# -----------------------------------------------------------------------------
def frequency_word(cycles):
    return round(cycles * (1 << 32)) & 0xFFFFFFFF


def decimation_field(decimation):
    if decimation not in DECIMATION_FIELD:
        raise ValueError(f"decimation {decimation} is not 2, 4 or 8")
    return DECIMATION_FIELD[decimation]


def checked(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} lies outside {low} to {high}")
    return value


def network_settings(network, hb1_taps):
    values = dict(REGISTER_DEFAULTS, **{key: network[key] for key in REGISTER_DEFAULTS if key in network})
    return Settings(
        frequency=frequency_word(values["nco"]),
        decimation_field=decimation_field(values["decimation"]),
        interval=checked("interval", round(values["interval"] * UNIT), 0, (1 << 24) - 1),
        kp=checked("kp", values["kp"], 0, 31),
        ki=checked("ki", values["ki"], 0, 31),
        target=checked("target", values["target"], 0, 0xFFFF),
        ka=checked("ka", values["ka"], 0, 31),
        kg=checked("kg", values["kg"], 0, 31),
        hb1_taps=hb1_taps,
    )


def setup_writes(base, settings):
    return [
        (base + OFFSET_NCO_FREQ, settings.frequency),
        (base + OFFSET_DECIMATION, settings.decimation_field),
        (base + OFFSET_TIMING_INTERVAL, settings.interval),
        (base + OFFSET_TIMING_GAINS, (settings.ki << 8) | settings.kp),
        (base + OFFSET_AGC_TARGET, settings.target),
        (base + OFFSET_AGC_GAINS, (settings.kg << 8) | settings.ka),
    ]


def stream_events(base, network):
    """Mid-stream writes as (sample, addr, data) and as model events."""
    writes = []
    events = []
    for event in network.get("events", []):
        position = event["sample"]
        if "nco" in event:
            word = frequency_word(event["nco"])
            writes.append((position, base + OFFSET_NCO_FREQ, word))
            events.append((position, "frequency", word))
        elif "decimation" in event:
            field = decimation_field(event["decimation"])
            writes.append((position, base + OFFSET_DECIMATION, field))
            events.append((position, "decimation_field", field))
        else:
            raise ValueError(f"event {event} writes neither nco nor decimation")
    return writes, events


# -----------------------------------------------------------------------------
# Input signals
# -----------------------------------------------------------------------------
def lane_limit(value):
    return max(LANE_MIN, min(LANE_MAX, value))


def cascade_response(settings):
    response = halfband_taps(settings.hb1_taps)
    stages = [(HB2_TAPS, 2), (HB3_TAPS, 4)][: DECIMATION_FIELD[settings.decimation]]
    for taps, spacing in stages:
        spread = [0] * ((taps - 1) * spacing + 1)
        spread[::spacing] = halfband_taps(taps)
        combined = [0] * (len(response) + len(spread) - 1)
        for index, a in enumerate(response):
            for offset, b in enumerate(spread):
                combined[index + offset] += a * b
        response = combined
    return response


def place_peak(samples, end, settings):
    """Writes the input burst that drives the last filter's I output at `end` hardest.

    Each input takes the sign of the cascade response at its lag, and I and Q
    take the signs of cosine and sine so that the mixer output lies on its
    real axis with the largest magnitude the 12-bit lane allows.
    """
    decimation = settings.decimation
    end += (decimation - 1 - end) % decimation
    response = cascade_response(settings)
    if end >= len(samples) or end < len(response) - 1:
        raise ValueError(f"peak at {end} does not fit the stream")

    for lag, weight in enumerate(response):
        if weight == 0:
            continue
        n = end - lag
        phase = (n * settings.frequency) & 0xFFFFFFFF
        sign = 1 if weight > 0 else -1
        toward_i = sign if cosine(phase) >= 0 else -sign
        toward_q = sign if sine(phase) >= 0 else -sign
        samples[n] = (LANE_MAX if toward_i > 0 else LANE_MIN,
                      LANE_MAX if toward_q > 0 else LANE_MIN)


def make_signal(network, settings, rng):
    length = network["samples"]
    tones = []
    for tone in network.get("tones", []):
        tones.append((frequency_word(tone["frequency"]), frequency_word(tone.get("phase", 0.0)),
                      int(tone["amplitude"])))
    noise = int(network.get("noise", 0))

    samples = []
    for n in range(length):
        value_i = 0
        value_q = 0
        for word, start, amplitude in tones:
            phase = (start + n * word) & 0xFFFFFFFF
            value_i += rnd(amplitude * cosine(phase), 15)
            value_q += rnd(amplitude * sine(phase), 15)
        if noise:
            value_i += rng.randint(-noise, noise) + rng.randint(-noise, noise)
            value_q += rng.randint(-noise, noise) + rng.randint(-noise, noise)
        samples.append((lane_limit(value_i), lane_limit(value_q)))

    peaks = network.get("peaks", [])
    if peaks and network.get("events"):
        raise ValueError("peaks are placed only in streams without events")
    for end in peaks:
        place_peak(samples, end, settings)
    return samples


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------
def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def lane_word(sample):
    value_i, value_q = sample
    return ((value_q & 0xFFF) << 12) | (value_i & 0xFFF)


def output_word(output):
    return ((output.trigger & 0xFFFFFFFF) << 32) | ((output.q & 0xFFFF) << 16) | (output.i & 0xFFFF)


def build_case(case, hb1_taps):
    unknown = set(case) - {"name", "seed", "a", "b"}
    if unknown:
        raise ValueError(f"case {case['name']}: unknown keys {sorted(unknown)}")
    rng = random.Random(case["seed"])
    files = {}
    configuration = []
    summary = {"name": case["name"]}

    for tag in ("a", "b"):
        network = case[tag]
        unknown = set(network) - NETWORK_KEYS
        if unknown:
            raise ValueError(f"case {case['name']}.{tag}: unknown keys {sorted(unknown)}")
        base = NETWORK_BASE[tag]
        settings = network_settings(network, hb1_taps)
        samples = make_signal(network, settings, rng)
        writes, events = stream_events(base, network)
        stats = Counter()
        outputs = run_network(samples, settings, events, stats)

        configuration += setup_writes(base, settings)
        event_words = [(position << 40) | (addr << 32) | data for position, addr, data in writes]
        files[f"{case['name']}_{tag}.in.hex"] = hex_lines(map(lane_word, samples), 6)
        files[f"{case['name']}_{tag}.out.hex"] = hex_lines(map(output_word, outputs), 16)
        files[f"{case['name']}_{tag}.events.hex"] = hex_lines(event_words + [(1 << 72) - 1], 18)
        summary[tag] = (len(samples), len(outputs), stats)

    config_words = [(addr << 32) | data for addr, data in configuration] + [(1 << 40) - 1]
    files[f"{case['name']}.cfg.hex"] = hex_lines(config_words, 10)
    counts = [summary["a"][0], summary["b"][0], summary["a"][1], summary["b"][1]]
    files[f"{case['name']}.len.hex"] = hex_lines(counts, 8)
    return files, summary


def readme_text(summaries, hb1_taps):
    header = ("Case", "Inputs A", "Inputs B", "Outputs A", "Outputs B", "Limits reached")
    rows = []
    for summary in summaries:
        reached = []
        for name in STAT_NAMES:
            count = summary["a"][2][name] + summary["b"][2][name]
            if count and name != "network_reset":
                reached.append(name)
        rows.append((summary["name"], str(summary["a"][0]), str(summary["b"][0]),
                     str(summary["a"][1]), str(summary["b"][1]), ", ".join(reached) or "none"))
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [
        ".. " + "-" * 74,
        ".. README.rst : test vectors, generated by model/make_cases.py",
        ".. " + "-" * 74,
        "",
        "Test vectors",
        "============",
        "",
        "The cases are described in ``cases.toml``. Every ``.hex`` file here is",
        "generated from it by ``python3 model/make_cases.py``, which runs the reference",
        "model (``model/ddc_model.py``) on each network alone. The files must not be",
        "edited by hand. The expected outputs assume ``HB1_TAPS`` = "
        f"{hb1_taps}.",
        "",
        "Each case NAME has the following files, one value a line in hex:",
        "",
        "- ``NAME.cfg.hex``: register writes before traffic, {addr[7:0], data[31:0]},",
        "  closed by ``ffffffffff``",
        "- ``NAME_a.in.hex`` and ``NAME_b.in.hex``: lane samples, {Q[11:0], I[11:0]}",
        "- ``NAME_a.out.hex`` and ``NAME_b.out.hex``: expected stream samples,",
        "  {trigger[31:0], Q[15:0], I[15:0]}",
        "- ``NAME_a.events.hex`` and ``NAME_b.events.hex``: mid-stream writes,",
        "  {sample[31:0], addr[7:0], data[31:0]}, closed by ``ffffffffffffffffff``",
        "- ``NAME.len.hex``: input samples A and B, then outputs A and B",
        "",
        "The sample field of an event is the position of the sample in the",
        "network's ``.in.hex`` file, counted from 0 at the start of the file. The",
        "trigger of an output is the index, counted from the network's last reset,",
        "of the input sample whose arrival made the output. A decimation change is",
        "a network reset, so the triggers after it count from 0 at its sample.",
        "",
        "The following table lists the cases and the saturation and clamp limits",
        "that the model reached in them.",
        "",
        rule,
        line(header),
        rule,
    ]
    lines += [line(row) for row in rows]
    lines += [rule]
    return "\n".join(lines) + "\n"


def main():
    with CASES_FILE.open("rb") as handle:
        description = tomllib.load(handle)
    hb1_taps = description.get("hb1_taps", 23)

    names = [case["name"] for case in description["case"]]
    if len(set(names)) != len(names):
        raise ValueError("case names are not unique")

    summaries = []
    for case in description["case"]:
        files, summary = build_case(case, hb1_taps)
        for name, text in files.items():
            (CASES_DIR / name).write_text(text)
        summaries.append(summary)
        for tag in ("a", "b"):
            inputs, outputs, stats = summary[tag]
            reached = " ".join(f"{name}={stats[name]}" for name in STAT_NAMES if stats[name])
            print(f"{case['name']:<12} {tag}  inputs {inputs:>5}  outputs {outputs:>5}  {reached}")

    (CASES_DIR / "README.rst").write_text(readme_text(summaries, hb1_taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ceq_model as cm  # noqa: E402
import gen_cases as gc  # noqa: E402

PERIOD = (1 << 18) - 1


def gold_sequences():
    x = [1] + [0] * 17
    y = [1] * 18
    while len(x) < PERIOD:
        i = len(x) - 18
        x.append(x[i + 7] ^ x[i])
        y.append(y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i])
    return np.array(x), np.array(y)


@pytest.mark.parametrize("number", [0, 1, 1000, 8191])
def test_scrambling_code(number):
    x, y = gold_sequences()
    i = np.arange(PERIOD)
    z = x[(i + number) % PERIOD] ^ y
    sign_i, sign_q = cm.scrambling_code(number)
    frame = np.arange(cm.FRAME)
    assert np.array_equal(sign_i, z[frame])
    assert np.array_equal(sign_q, z[(frame + 131072) % PERIOD])
    assert cm.x_init(number) == sum(int(x[(number + j) % PERIOD]) << j for j in range(18))


def test_ovsf():
    tree = [np.array([1])]
    for _ in range(4):
        tree = [np.concatenate(pair) for code in tree for pair in ((code, code), (code, -code))]
    codes = np.array([cm.ovsf(k) for k in range(16)])
    assert np.array_equal(codes, np.array(tree))
    assert np.array_equal(codes @ codes.T, 16 * np.eye(16, dtype=np.int64))


def single_acquisition(paths, slots, commands, seed, snr_db=40.0, options=None):
    transmitter = gc.Transmitter(seed, 0)
    rng = np.random.default_rng(seed)
    samples = 2 * (cm.SLOT * slots + 100)
    sample_i, sample_q = gc.receive(transmitter, samples, [(0, paths)], 24.0, snr_db, rng)
    frame = (np.arange(samples) % cm.FRAME_SAMPLES == 0).astype(np.int64)
    stimulus = (1 << 17) | (frame << 16) | ((sample_i & 0xFF) << 8) | (sample_q & 0xFF)
    model = cm.Model(options)
    symbols, _ = model.run(stimulus.tolist(), commands)
    return transmitter, model, symbols


def sign_errors(transmitter, symbols, first_chip=0):
    errors = total = 0
    for _, _, chip, c, out_i, out_q in symbols:
        if chip < first_chip:
            continue
        start, data = transmitter.symbols[c + 1]
        sent = data[chip // 16 - start]
        errors += (np.sign(out_i) != np.sign(sent.real)) + (np.sign(out_q) != np.sign(sent.imag))
        total += 2
    return errors / total


def thresholds(mu=4, rake_shift=4, eq_shift=3, conv_thr=256, restart_thr=1024):
    return [(0, 0x3500), (0, 0x3000 | (mu << 8) | (rake_shift << 4) | eq_shift), (0, 0x0804), (0, 0x0402),
            (0, conv_thr), (0, restart_thr)]


def test_rake_single_path():
    transmitter, model, symbols = single_acquisition([(20, 0.6 - 0.8j)], 4, thresholds(), 11)
    assert all(decision.mode == cm.RAKE for decision in model.results[0]["decisions"].values())
    assert len(symbols) >= 2 * 160 * 15
    assert sign_errors(transmitter, symbols) == 0


def test_equalizer_converges():
    forced_rake = thresholds() + [(0, 0x4001)]
    _, rake, _ = single_acquisition(gc.DISPERSIVE, 6, forced_rake, 12, snr_db=25.0)
    rake_error = min(rake.results[0]["slots"][u]["slot_error"] for u in range(2, 6))

    transmitter, model, symbols = single_acquisition(gc.DISPERSIVE, 6, thresholds() + [(0, 0x4002)], 12, snr_db=25.0)
    slots = model.results[0]["slots"]
    assert all(slots[u]["mode"] == cm.EQUALIZER for u in range(2, 6))
    assert slots[2]["slot_error"] > slots[5]["slot_error"]
    assert slots[5]["slot_error"] < 0.8 * rake_error

    # rounded update at a smaller step, a candidate change to the arithmetic
    _, _, rake_symbols = single_acquisition(gc.DISPERSIVE, 6, forced_rake, 12, snr_db=25.0)
    rounded = cm.Options(round_update=True)
    _, _, symbols = single_acquisition(gc.DISPERSIVE, 6, thresholds(mu=8) + [(0, 0x4002)], 12, 25.0, rounded)
    assert sign_errors(transmitter, symbols, 4 * cm.SLOT) < 0.7 * sign_errors(transmitter, rake_symbols, 4 * cm.SLOT)


# A zero output gives S = 640, and with a 10% pilot the best equalizer reaches 90% of that.
# At the reset mu, S stays above 256, the reset conv_thr up to release 1.2, so the update
# stopped only once conv_thr was programmed.
@pytest.mark.parametrize("paths", [gc.SINGLE, gc.TWO_PATH, gc.DISPERSIVE, gc.DISPERSIVE_TURNED, gc.FAR_TWO_PATH])
def test_conv_thr_stops_update(paths):
    forced_equalizer = thresholds(mu=8, conv_thr=gc.CONV_THR) + [(0, 0x4002)]
    _, model, _ = single_acquisition(paths, 8, forced_equalizer, 13, snr_db=20.0)
    slots = model.results[0]["slots"]
    assert all(slots[u]["latched"] > 256 for u in range(3, 8))
    assert all(slots[u]["converged"] for u in (6, 7))
    assert all(576 <= slots[u]["latched"] < gc.CONV_THR for u in (6, 7))


# a stopped update shows at the ports only in the symbols and the slot error
def test_stopped_update_changes_output():
    running_commands = thresholds(mu=8) + [(0, 0x4002)]
    stopped_commands = thresholds(mu=8, conv_thr=gc.CONV_THR) + [(0, 0x4002)]
    _, running, running_symbols = single_acquisition(gc.DISPERSIVE, 6, running_commands, 14, snr_db=20.0)
    _, stopped, stopped_symbols = single_acquisition(gc.DISPERSIVE, 6, stopped_commands, 14, snr_db=20.0)
    assert not any(info["converged"] for info in running.results[0]["slots"].values())
    assert stopped.results[0]["slots"][5]["converged"]
    later = 5 * cm.SLOT
    assert [s for s in running_symbols if s[2] >= later] != [s for s in stopped_symbols if s[2] >= later]
    assert running.results[0]["slots"][5]["slot_error"] != stopped.results[0]["slots"][5]["slot_error"]


def test_faulty_packets():
    commands = [
        0x6300, 0x4002, 0x4002, 0x4002,
        0x0200, 0x4002, 0x5007,
        0xF000,
        0x4003,
        0x4004,
        0x4102, 0x0000,
        0x3500, 0x3443, 0x8804, 0x0402, 256, 1024,
        0x3500, 0x3443, 0x0804, 0x2402, 256, 1024,
        0x2E00, *[0x8001] * 14,
        0x2F00, *[0x8001] * 14, 0x8011,
        0x1100, 0x2000,
        0x5017,
        0x4002,
    ]
    events = cm.parse_commands([(100, word) for word in commands], [])
    assert [event.kind for event in events] == ["drop"] * 12 + ["config"]
    assert events[-1].value == {"forced_mode": 2}

    truncated = [(100, 0x3500), (100, 0x3443), (150, 0x4001), (150, 0x5005)]
    events = cm.parse_commands(truncated, [])
    assert [event.kind for event in events] == ["drop", "config", "status"]

    with pytest.raises(cm.CaseError):
        cm.parse_commands([(100, 0x3500), (123, 0x3443)], [])

    timeline = cm.Timeline(cm.parse_commands([(10, word) for word in commands] + truncated, []), [])
    config, dropped = timeline.at(1000)
    assert dropped == 13
    assert config.forced_mode == 1


@pytest.mark.parametrize("kind, bit, reach", [("marker", 16, 3), ("reset", 19, 4)])
def test_restart_keeps_whole_bursts(kind, bit, reach):
    transmitter = gc.Transmitter(5, 0)
    rng = np.random.default_rng(5)
    samples = 2 * (3 * cm.SLOT + 100)
    sample_i, sample_q = gc.receive(transmitter, samples, [(0, gc.SINGLE)], 24.0, 40.0, rng)
    frame = (np.arange(samples) % cm.FRAME_SAMPLES == 0).astype(np.int64)
    stimulus = (1 << 17) | (frame << 16) | ((sample_i & 0xFF) << 8) | (sample_q & 0xFF)
    model = cm.Model()
    model.run(stimulus.tolist(), [])
    origin = model.results[0]["origin"]
    chip = cm.FIRST_CHIP + 16 * 10 + 15
    odd_sample = 2 * (chip + origin // 2 + 15) + 1

    # the restart k lines after the odd sample of the symbol's last word
    for k, whole in ((reach - 1, False), (reach, True)):
        restarted = stimulus.copy()
        restarted[odd_sample + k] |= 1 << bit
        symbols, _ = cm.Model().run(restarted.tolist(), [])
        codes = [c for _, _, last, c, _, _ in symbols if last == chip]
        assert codes == (list(range(15)) if whole else []), (kind, k)
        assert [c for _, _, last, c, _, _ in symbols if last == chip - 16] == list(range(15))


def test_status_decision_case_is_current(tmp_path):
    import gen_status_decision as gs

    assert gs.main(["--root", str(tmp_path)]) == 0
    case = Path("tests") / "cases" / gs.NAME
    root = Path(__file__).resolve().parent.parent
    for name in ("stimulus.hex", "decisions.hex"):
        assert (tmp_path / case / name).read_text() == (root / case / name).read_text(), name

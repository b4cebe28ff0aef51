import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ceq_model as cm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def pairs(values_i, values_q):
    return " ".join(f"{int(a)},{int(b)}" for a, b in zip(values_i, values_q))


class Trace:
    def __init__(self, folder, first_chip, last_chip):
        folder.mkdir(parents=True, exist_ok=True)
        self.first_chip = first_chip
        self.last_chip = last_chip
        self.blocks = open(folder / "blocks.txt", "w")
        self.decisions = open(folder / "decisions.txt", "w")
        self.chips = open(folder / "chips.txt", "w")
        self.blocks.write("# segment block pass: A(16g) .. A(16g+15) as I,Q\n")
        self.decisions.write("# per decision: metrics, fingers, estimates, rake taps d = 0..31 as I,Q\n")
        self.chips.write("# segment t mode converged yI yQ eI eQ P ns: taps d = 0..31 after the step as I,Q\n")

    def block(self, segment, block, sums_i, sums_q):
        for g in range(8):
            part = slice(16 * g, 16 * g + 16)
            self.blocks.write(f"{segment} {block} {g}: {pairs(sums_i[part], sums_q[part])}\n")

    def decision(self, segment, decision):
        d = decision
        mode = "equalizer" if d.mode == cm.EQUALIZER else "rake"
        self.decisions.write(
            f"segment {segment} slot {d.slot} line {d.line}: peak {d.peak} emax {d.emax} threshold {d.threshold} "
            f"spread {d.spread} mean {d.mean} geometry {d.geometry} mode {mode}\n")
        estimates = " ".join(f"{h}:{a},{b}" for h, (a, b) in zip(d.fingers, d.estimates))
        self.decisions.write(f"  fingers {d.fingers} estimates {estimates}\n")
        if d.taps_i is not None:
            self.decisions.write(f"  taps {pairs(d.taps_i, d.taps_q)}\n")

    def chip(self, segment, t, mode, converged, y_i, y_q, e_i, e_q, power, ns, taps_i, taps_q):
        if not self.first_chip <= t <= self.last_chip:
            return
        self.chips.write(f"{segment} {t} {mode} {int(converged)} {int(y_i)} {int(y_q)} {int(e_i)} {int(e_q)} "
                         f"{int(power)} {int(ns)}: {pairs(taps_i, taps_q)}\n")

    def close(self):
        for handle in (self.blocks, self.decisions, self.chips):
            handle.close()


def main():
    parser = argparse.ArgumentParser(description="dump the internal values of one case")
    parser.add_argument("case", help="case name under tests/cases or a folder")
    parser.add_argument("--lanes", type=int, default=4, choices=(3, 4))
    parser.add_argument("--chips", default="0:65535", help="range of output chips t to dump, FIRST:LAST")
    args = parser.parse_args()
    folder = Path(args.case)
    if not folder.is_dir():
        folder = ROOT / "tests" / "cases" / args.case
    first, last = (int(value) for value in args.chips.split(":"))
    output = ROOT / "build" / "model" / folder.name
    trace = Trace(output, first, last)
    stimulus, commands = cm.read_case(folder)
    model = cm.Model(cm.Options(lanes=args.lanes), trace)
    symbols, replies = model.run(stimulus, commands)
    trace.close()
    with open(output / "outputs.txt", "w") as handle:
        handle.write("# line segment t code I Q for symbols, index segment value register for replies\n")
        for symbol in symbols:
            handle.write("symbol " + " ".join(str(value) for value in symbol) + "\n")
        for reply in replies:
            handle.write("reply " + " ".join(str(value) for value in reply) + "\n")
    print(f"wrote {output}")


if __name__ == "__main__":
    main()

import argparse
import re
import statistics


def read_table(path):
    slacks = {}
    pattern = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)")
    with open(path) as table:
        for line in table:
            match = pattern.match(line)
            if match:
                pin, slack = match.group(1), float(match.group(2))
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise SystemExit(f"hold_change: no endpoint in {path}")
    return slacks


def kind(pin):
    if pin.startswith("u_sram_"):
        return "SRAM input"
    if pin.endswith("/SI"):
        return "scan input"
    return "data input"


parser = argparse.ArgumentParser()
parser.add_argument("tree")
parser.add_argument("final")
args = parser.parse_args()
tree = read_table(args.tree)
final = read_table(args.final)
common = sorted(set(tree) & set(final))
if len(common) < 0.9 * len(final):
    raise SystemExit(f"hold_change: only {len(common)} of {len(final)} endpoints in both tables")

print(f"{'endpoint':12s} {'count':>7s} {'median':>8s} {'1%':>8s} {'0.1%':>8s} {'worst':>8s}")
for name in ("scan input", "data input", "SRAM input"):
    changes = sorted(final[pin] - tree[pin] for pin in common if kind(pin) == name)
    if not changes:
        raise SystemExit(f"hold_change: no {name} endpoint")
    point = lambda share: changes[int(share * (len(changes) - 1))]
    print(f"{name:12s} {len(changes):7d} {statistics.median(changes):8.1f} {point(0.01):8.1f} "
          f"{point(0.001):8.1f} {changes[0]:8.1f}")

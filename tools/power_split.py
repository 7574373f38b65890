import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("core_clk", "apb_clk")
VT_SUFFIXES = (("_SL", "SLVT"), ("_R", "RVT"), ("_L", "LVT"))


def fail(message):
    print(f"power split: {message}")
    print("POWER SPLIT FAIL")
    sys.exit(1)


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and the output ports."""
    text = open(path).read()
    statements = text.split(";")
    instances = {}
    outputs = set()
    for statement in statements:
        statement = statement.strip()
        if statement.startswith("output"):
            for name in re.findall(r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*(?:,|$)", statement[6:]):
                outputs.add(name.lstrip("\\"))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = [net.strip().lstrip("\\") for net in connection.strip("{} \n").split(",")]
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, outputs


def read_instances(path):
    """Power of each instance in mW: {name: (internal, switching, leakage)}."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        lower = [column.lower() for column in header]

        def column(*keys):
            for index, name in enumerate(lower):
                if any(key in name for key in keys):
                    return index
            fail(f"{path} has no column for {keys[0]} ({' '.join(header)})")

        name_column = column("instance", "name")
        internal_column = column("internal")
        switching_column = column("switching")
        leakage_column = column("leakage")
        scale = 1e3 if any("(w)" in name or name.endswith("_w") for name in lower) else 1.0
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {line_number} has {len(fields)} fields, not {len(header)}")
            try:
                rows[fields[name_column]] = tuple(scale * float(fields[index])
                                                  for index in (internal_column, switching_column, leakage_column))
            except ValueError:
                fail(f"{path} line {line_number} is not a number where one is expected")
    if not rows:
        fail(f"no instances in {path}")
    return rows


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def is_macro(master):
    return master.startswith("fakeram")


def vt_of(master):
    for suffix, vt in VT_SUFFIXES:
        if master.endswith(suffix):
            return vt
    return "other"


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True, help="signoff's report.json, for the totals")
    parser.add_argument("--macro-mw", type=float, required=True, help="power added to each SRAM by the configuration")
    args = parser.parse_args()

    instances, output_ports = read_netlist(args.netlist)
    power = read_instances(args.instances)
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power row, for example {missing[:3]}")

    # taps, fill and decap are not in the netlist and draw nothing
    physical = [name for name in power if name not in instances]
    drawn = [name for name in physical if power[name] != (0.0, 0.0, 0.0)]
    if drawn:
        fail(f"{len(drawn)} instances outside the netlist draw power, for example {drawn[:3]}")

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))

    # clock network from the clock ports
    clock_cells = set()
    pending = list(CLOCK_PORTS)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            if re.match(r"(BUF|INV|HB|CKINV)", master) or (master.startswith("ICG") and pin == "CLK"):
                clock_cells.add(name)
                for output in ("Y", "GCLK"):
                    pending.extend(pins.get(output, []))
    if not clock_cells:
        fail("no clock network traced from the clock ports")

    # A combinational cell goes with the unit of the first register, SRAM, clock gate or output port
    # that it drives, so logic between two units is counted with the unit that takes its result.
    memo = {}

    def driven_unit(name, depth=0):
        if name in memo:
            return memo[name]
        master, pins = instances[name]
        if is_register(master) or is_macro(master) or master.startswith("ICG"):
            return unit_of(name)
        memo[name] = None
        if depth > 200:
            return None
        found = None
        for pin, nets in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in output_ports or net.split("[")[0] in output_ports:
                    found = "(ports)"
                    break
                for load, load_pin in sorted(loads[net]):
                    found = driven_unit(load, depth + 1)
                    if found:
                        break
                if found:
                    break
            if found:
                break
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    leakage_by_vt = collections.defaultdict(lambda: [0.0, 0])
    macros = {}
    for name, (master, pins) in instances.items():
        if name not in power:
            continue
        internal, switching, leakage = power[name]
        if is_macro(master):
            macros[name] = (internal, switching, leakage)
            continue
        leakage_by_vt[vt_of(master)][0] += leakage
        leakage_by_vt[vt_of(master)][1] += 1
        if name in clock_cells:
            key = ("clock network", "clock gates" if master.startswith("ICG") else "clock buffers")
        elif is_register(master):
            key = (unit_of(name), "registers")
        else:
            key = (driven_unit(name) or "(unattributed)", "combinational")
        part = parts[key]
        part[0] += internal
        part[1] += switching
        part[2] += leakage
        part[3] += 1

    report = json.load(open(args.report))
    figures = report.get("figures", report)

    def figure(key):
        for scope in (figures, report):
            if isinstance(scope, dict) and key in scope:
                return scope[key]
        return None

    total = sum(sum(values) for values in power.values())
    print(f"instances {len(power)}, sum {total:.3f} mW; signoff power_mw {figure('power_mw')}, "
          f"macro_power_mw {figure('macro_power_mw')}, clock_power_mw {figure('clock_power_mw')}")
    print(f"power rows outside the netlist (taps, fill and decap, each 0 mW): {len(physical)}")
    print()
    print(f"{'sram':24s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    macro_sum = [0.0, 0.0, 0.0]
    for name in sorted(macros):
        internal, switching, leakage = macros[name]
        macro_sum = [macro_sum[0] + internal, macro_sum[1] + switching, macro_sum[2] + leakage]
        print(f"{name:24s} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {internal + switching + leakage:9.4f}")
    macro_total = sum(macro_sum)
    print(f"{'srams':24s} {macro_sum[0]:9.4f} {macro_sum[1]:9.4f} {macro_sum[2]:9.4f} {macro_total:9.4f}")
    configured = args.macro_mw * len(macros)
    print(f"signoff's macro_power_mw {figure('macro_power_mw')} is the view's own {macro_total:.4f} mW above "
          f"and the configured {args.macro_mw:g} mW of each SRAM, {configured:.4f} mW")
    print()
    print(f"{'unit':24s} {'part':14s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    for (unit, kind), (internal, switching, leakage, count) in sorted(parts.items(), key=lambda item: -sum(item[1][:3])):
        print(f"{unit:24s} {kind:14s} {count:6d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} "
              f"{internal + switching + leakage:9.4f}")
    print()
    by_unit = collections.defaultdict(float)
    for (unit, kind), values in parts.items():
        by_unit[unit] += sum(values[:3])
    print(f"{'unit':24s} {'total mW':>9s}")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:24s} {value:9.4f}")
    print()
    print(f"{'leakage by Vt':24s} {'cells':>6s} {'mW':>9s}")
    for vt, (leakage, count) in sorted(leakage_by_vt.items()):
        print(f"{vt:24s} {count:6d} {leakage:9.4f}")
    print(f"{'srams':24s} {len(macros):6d} {macro_sum[2]:9.4f}")
    print("POWER SPLIT PASS")


if __name__ == "__main__":
    main()

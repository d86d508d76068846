#!/usr/bin/env python3
"""Read-back of the hand-off GDS (KLayout) and of the Liberty corners: read_views.py gds|liberty ..."""
import argparse
import re
import statistics
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "endmodule"}


class Report:
    def __init__(self, path):
        self.file = open(path, "w")
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        line = f"{name:<22} {detail:<60} {'PASS' if ok else 'FAIL'}"
        print(line)
        self.file.write(line + "\n")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        line = f"views read: {self.passed} passed, {self.failed} failed"
        print(line)
        self.file.write(line + "\n")
        self.file.close()
        sys.exit(1 if self.failed else 0)


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in KEYWORDS:
                masters.add(found.group(1))
    return masters


def lef_size(path, name):
    with open(path) as lef:
        text = lef.read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    return (float(found.group(1)), float(found.group(2))) if found else None


def read_gds(args, report):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        report.item("gds", False, str(error).splitlines()[0][:60])
        report.finish()
    report.item("gds", True, f"{layout.cells()} cells, {1 / layout.dbu:.0f} units per um")

    tops = [cell.name for cell in layout.top_cells()]
    report.item("top_cell", tops == [args.level], f"top cells: {' '.join(tops) or 'none'}")
    top = layout.cell(args.level)
    if top is None:
        report.finish()

    # Every cell that the power netlist places, physical cells too
    masters = netlist_masters(args.netlist)
    missing = sorted(name for name in masters if layout.cell(name) is None)
    report.item("cells", bool(masters) and not missing,
                f"{len(masters) - len(missing)} of {len(masters)} netlist cells"
                + (f", missing {' '.join(missing[:3])}" if missing else ""))

    # Hardened block merged in, with its layout
    if args.block:
        block = layout.cell(args.block)
        copies = 0
        shapes = 0
        if block is not None:
            copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
            shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
        report.item("block_cells", copies == args.copies and shapes > 0,
                    f"{copies} copies of {args.block} (of {args.copies}), {shapes} shapes of its own")

        # The block's own layout is the one handed off at its level
        if args.block_gds:
            own = db.Layout()
            try:
                own.read(args.block_gds)
                own_cell = own.cell(args.block)
            except Exception:
                own_cell = None
            if block is None or own_cell is None:
                report.item("block_layout", False, f"no {args.block} in both layouts")
            else:
                counts = {}
                for name, cell in (("top", block), ("own", own_cell)):
                    for layer in cell.layout().layer_indexes():
                        key = str(cell.layout().get_info(layer))
                        counts.setdefault(key, {"top": 0, "own": 0})[name] += cell.shapes(layer).size()
                differ = sorted(key for key, count in counts.items() if count["top"] != count["own"])
                report.item("block_layout", not differ,
                            f"{args.block} as in its own GDS, {len(differ)} layers differ in shape count"
                            + (f" ({' '.join(differ[:3])})" if differ else ""))

    size = lef_size(args.lef, args.level)
    box = top.dbbox()
    if size is None:
        report.item("outline", False, "no SIZE for %s in the LEF" % args.level)
    else:
        inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= size[0] + 0.001 and box.top <= size[1] + 0.001
        report.item("outline", inside, f"layout {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} "
                    f"in {size[0]:.3f} x {size[1]:.3f} um")
    report.finish()


def output_arcs(path):
    """{(pin, related pin, table): (loads, delays)} of every clock-to-output arc"""
    arcs = {}
    groups = []
    pin = None
    timing = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if opened:
                groups.append(opened.group(1))
                if opened.group(1) == "pin":
                    pin = opened.group(2)
                elif opened.group(1) == "timing":
                    timing = {"pin": pin}
                continue
            if text.startswith("}"):
                if groups.pop() == "timing":
                    if timing.get("timing_type") in ("rising_edge", "falling_edge"):
                        for table in ("cell_rise", "cell_fall"):
                            if "values_" + table in timing:
                                arcs[(timing["pin"], timing.get("related_pin"), table)] = (
                                    timing.get("index_" + table, []), timing["values_" + table])
                    timing = None
                continue
            if timing is None:
                continue
            attribute = re.match(r'(related_pin|timing_type)\s*:\s*"?(\w+)"?', text)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2)
            numbers = re.match(r'(index_1|values)\s*\(\s*"([^"]+)"', text)
            if numbers and groups[-1] in ("cell_rise", "cell_fall"):
                key = ("index_" if numbers.group(1) == "index_1" else "values_") + groups[-1]
                timing.setdefault(key, [float(value) for value in numbers.group(2).split(",")])
    return arcs


def at_load(loads, delays, load):
    """Delay at one load, linear between the table's points"""
    if len(loads) < 2:
        return delays[0]
    for index in range(1, len(loads) - 1):
        if load <= loads[index]:
            break
    else:
        index = len(loads) - 1
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


def read_liberty(args, report):
    corners = dict(args.lib)
    arcs = {}
    for corner in ("slow", "typical", "fast"):
        try:
            arcs[corner] = {key: delays[0] for key, (loads, delays) in output_arcs(corners[corner]).items()}
        except (KeyError, OSError) as error:
            report.item(f"corner_{corner}", False, str(error)[:60])
            report.finish()
    common = set(arcs["slow"]) & set(arcs["typical"]) & set(arcs["fast"])
    report.item("output_arcs", bool(common) and all(len(arcs[corner]) == len(common) for corner in arcs),
                f"{len(common)} clock-to-output arcs in all three corners")
    if not common:
        report.finish()

    # Each corner's own clock-to-output: a view written with several corners
    # loaded carries the slow one at every corner. Arcs that are mostly wire
    # can swap typical and fast, so only slow against fast is held per arc.
    disordered = [key for key in common if not arcs["fast"][key] < arcs["slow"][key]]
    medians = {corner: statistics.median(arcs[corner][key] for key in common) for corner in arcs}
    report.item("corner_order", not disordered and medians["fast"] < medians["typical"] < medians["slow"],
                f"median fast {medians['fast']:.1f}, typical {medians['typical']:.1f}, slow {medians['slow']:.1f} ps, "
                f"{len(disordered)} arcs not faster at fast")
    report.finish()


def read_model(args, report):
    with open(args.timing_report) as timing:
        lines = timing.read().splitlines()
    counts = lines[-1] if lines else "no report"
    report.item("netlist_timing", counts.endswith(" 0 failed"), counts.replace("views read: ", "netlist with SPEF: "))

    arrivals = {}
    try:
        with open(args.arrivals) as table:
            for line in table:
                port, arrival = line.split()
                arrivals[port] = float(arrival)
    except OSError as error:
        report.item("model_arcs", False, str(error)[:60])
        report.finish()

    # The model's worst arc at each output, at the constraints' load
    with open(args.sdc) as sdc:
        load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", sdc.read(), re.M)
    if not load:
        report.item("model_arcs", False, f"no set_load on all outputs in {args.sdc}")
        report.finish()
    model = {}
    for (pin, related, table), (loads, delays) in output_arcs(args.lib).items():
        model[pin] = max(model.get(pin, float("-inf")), at_load(loads, delays, float(load.group(1))))
    # write_timing_model takes a long output wire as a lumped load, which
    # leaves such outputs up to about 6% fast, so the worst output gets a
    # share of its arrival and the median an absolute bound
    common = sorted(set(model) & set(arrivals))
    differences = [abs(model[port] - arrivals[port]) for port in common]
    median = statistics.median(differences) if differences else float("inf")
    worst = max((difference / arrivals[port] for difference, port in zip(differences, common)), default=float("inf"))
    report.item("model_arcs", bool(common) and len(common) == len(model) and median <= args.median and worst <= args.share,
                f"{len(common)} of {len(model)} outputs, median {median:.1f} ps (at most {args.median:g}), "
                f"worst {100 * worst:.1f}% (at most {100 * args.share:g}%)")
    report.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--level", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--netlist", required=True, help="netlist with physical cells")
    gds.add_argument("--block", help="hardened block whose layout must be merged in")
    gds.add_argument("--copies", type=int, default=0)
    gds.add_argument("--block-gds", help="the block's own GDS, which the merged one must hold")
    gds.add_argument("--report", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--lib", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    liberty.add_argument("--report", required=True)
    model = commands.add_parser("model")
    model.add_argument("--lib", required=True)
    model.add_argument("--arrivals", required=True, help="worst arrival at each output, from the netlist and SPEF")
    model.add_argument("--timing-report", required=True)
    model.add_argument("--sdc", required=True, help="constraints that the model was written with")
    model.add_argument("--median", type=float, default=5.0, help="ps")
    model.add_argument("--share", type=float, default=0.10, help="of the netlist's arrival")
    model.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report(args.report)
    if args.command == "gds":
        read_gds(args, report)
    elif args.command == "model":
        read_model(args, report)
    else:
        read_liberty(args, report)


if __name__ == "__main__":
    main()

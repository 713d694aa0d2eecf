# Rewrites the generated tables of doc/integration.rst from one run's sign-off report, hand-off reports
# and scan chain list. Each table stands between ".. generated NAME" and ".. end NAME" comment lines.
# python3 scripts/integration_figures.py RUN SIGNOFF_JSON HANDOFF_DIR SCAN_CHAINS [IR_JSON]
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DOCUMENT = Path(__file__).resolve().parent.parent / "doc" / "integration.rst"
CLOCKS = [
    ("core_clk", "func", "813.802 ps (1,228.8 MHz)", "instrument synthesizer"),
    ("fh_clk", "func", "2,560 ps (390.625 MHz)", "25GbE MAC"),
    ("lane0_clk", "func", "2,712.67 ps (368.64 MHz)", "PHY, recovered from tap lane 0"),
    ("lane1_clk", "func", "2,712.67 ps (368.64 MHz)", "PHY, recovered from tap lane 1"),
    ("scan_clk", "shift", "10 ns (100 MHz)", "tester, shift mode only"),
]


def fail(message):
    raise SystemExit("integration_figures: " + message)


def figure(figures, name):
    if name not in figures:
        fail(f"the sign-off report has no figure {name}")
    return figures[name]


def table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def clock_tree(handoff, mode, corner):
    path = handoff / f"clock_tree_{mode}_{corner}.rpt"
    if not path.exists():
        fail(f"missing {path}")
    found = {}
    pattern = re.compile(r"^(PASS|FAIL) (\w+), \w+ corner: (insertion|skew) ([0-9.]+) ps")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            found[(match[2], match[3])] = (float(match[4]), match[1])
    return found


def port_groups(handoff, mode, corner):
    path = handoff / f"timing_{mode}_{corner}.rpt"
    if not path.exists():
        fail(f"missing {path}")
    groups = {}
    pattern = re.compile(r"^(PASS|FAIL) (.+?) \((\d+) ports\), (setup|hold) slack (-?[0-9.]+)(?: \(estimate\))?: (.+)$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            groups[(match[2], match[4])] = (float(match[5]), match[1], match[6])
    if not groups:
        fail(f"no port group in {path}")
    return groups


def clocks_table(run, figures, handoff):
    trees = {(mode, corner): clock_tree(handoff, mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
    rows = []
    for clock, mode, period, source in CLOCKS:
        arrival = [figure(figures, f"clock_arrival_{clock}_{mode}_{corner}_ns") * 1000 for corner in ("SS", "FF")]
        cells = []
        for corner in ("slow", "fast"):
            tree = trees[(mode, corner)]
            if (clock, "insertion") not in tree or (clock, "skew") not in tree:
                fail(f"clock_tree_{mode}_{corner}.rpt gives no insertion or skew for {clock}")
            insertion, insertion_result = tree[(clock, "insertion")]
            skew, skew_result = tree[(clock, "skew")]
            missed = [name for name, result in (("insertion", insertion_result), ("skew", skew_result)) if result == "FAIL"]
            note = f" ({' and '.join(missed)} missed)" if missed else ""
            cells.append(f"{insertion:.1f} ps, {skew:.1f} ps{note}")
        rows.append([f"``{clock}``", period, source, f"{arrival[0]:.1f} ps, {arrival[1]:.1f} ps", *cells])
    header = ["clock", "period", "source", "mean arrival at the registers, SS and FF",
              "insertion and skew at SS (limits 350 ps, 80 ps)", "insertion and skew at FF"]
    return table(f"Clocks, {run}, extracted", header, rows)


def ports_table(run, handoff):
    rows = []
    for mode in ("func", "shift"):
        slow = port_groups(handoff, mode, "slow")
        fast = port_groups(handoff, mode, "fast")
        for (group, check), (slack, result, path) in slow.items():
            if check != "setup" or (group, "hold") not in fast:
                continue
            hold = min(slow.get((group, "hold"), (float("inf"),))[0], fast[(group, "hold")][0])
            if result == "FAIL" or fast[(group, "hold")][1] == "FAIL":
                fail(f"{group} misses in {mode} mode")
            rows.append([{"func": "functional", "shift": "shift"}[mode], group, f"{slack:+.1f} ps", f"{hold:+.1f} ps"])
    header = ["mode", "paths", "worst setup slack at SS", "worst hold slack, SS and FF"]
    return table(f"Port paths, {run}, extracted", header, rows)


def power_table(run, figures, ir):
    def mw(name):
        return f"{figure(figures, name):.1f} mW"

    rows = [
        [f"total power, bench ``workload`` run ({figure(figures, 'workload_ns') / 1000:.1f} us), functional mode, TT, extracted",
         f"{mw('power_mw')} (estimate)"],
        ["of which macros, from their typical views and the specification's 1.8 mW per 256x128 and 1.1 mW per 256x64 macro",
         f"{mw('macro_power_mw')} (estimate)"],
        ["of which clock network, sequential cells and combinational cells",
         f"{figure(figures, 'clock_power_mw'):.1f}, {figure(figures, 'sequential_power_mw'):.1f} and "
         f"{figure(figures, 'combinational_power_mw'):.1f} mW"],
        ["leakage, all groups", mw("leakage_power_mw")],
    ]
    items = {item["name"]: item for item in ir.get("checks", {}).get("ir", {}).get("items", [])}
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        if item is None:
            fail(f"the ir report has no item drop/{net}")
        match = re.match(r"([0-9.]+) % \(at most 3\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item["text"])
        if not match:
            fail(f"unparsed ir item: {item['text']}")
        rows.append([f"static IR drop on {net}, limit 3%",
                     f"{float(match[1]):.2f}%, {float(match[2]):.1f} mV at ``{match[3]}`` ({float(match[4]):.1f}, {float(match[5]):.1f} um) (estimate)"])
    return table(f"Power and static IR drop, {run}", ["figure", "value"], rows)


def chains_table(run, chains_path):
    chains = []
    for line in Path(chains_path).read_text().splitlines():
        match = re.match(r"^chain (\d+) (\w+) length (\d+) (inverting|non-inverting)$", line)
        if match:
            chains.append((int(match[1]), match[2], int(match[3]), match[4] == "inverting"))
        elif line.startswith("chain"):
            fail(f"unparsed chain line: {line}")
    if len(chains) != 32:
        fail(f"{len(chains)} chains in {chains_path}, not 32")
    domains = defaultdict(list)
    for chain in chains:
        domains[chain[1]].append(chain)
    rows = []
    for domain in ("core_clk", "fh_clk", "lane0_clk", "lane1_clk"):
        members = sorted(domains.pop(domain, []))
        if not members:
            fail(f"no chain on {domain}")
        lengths = sorted({length for _, _, length, _ in members})
        inverted = [str(number) for number, _, _, inverting in members if inverting]
        rows.append([f"``{domain}``", f"{len(members)} ({', '.join(str(m[0]) for m in members)})",
                     " or ".join(str(length) for length in lengths), ", ".join(inverted) or "none"])
    if domains:
        fail(f"chains on other clocks: {sorted(domains)}")
    flops = sum(chain[2] for chain in chains)
    text = table(f"Scan chains, {run}", ["domain", "chains", "length", "inverted end to end"], rows)
    return text + f"\n\nThe chains hold {flops:,} scan flops, and the longest takes {max(c[2] for c in chains)} ``scan_clk`` cycles to load."


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: RUN SIGNOFF_JSON HANDOFF_DIR SCAN_CHAINS [IR_JSON]")
    run, signoff_path, handoff, chains = sys.argv[1], sys.argv[2], Path(sys.argv[3]), sys.argv[4]
    report = json.loads(Path(signoff_path).read_text())
    ir = json.loads(Path(sys.argv[5]).read_text()) if len(sys.argv) == 6 else report
    figures = report.get("figures", {})
    blocks = {
        "clocks": clocks_table(run, figures, handoff),
        "ports": ports_table(run, handoff),
        "power": power_table(run, figures, ir),
        "chains": chains_table(run, chains),
    }
    text = DOCUMENT.read_text()
    for name, body in blocks.items():
        pattern = re.compile(rf"(\.\. generated {name}[^\n]*\n).*?(\n\.\. end {name}\n)", re.S)
        if not pattern.search(text):
            fail(f"doc/integration.rst has no generated block {name}")
        note = f".. generated {name} by scripts/integration_figures.py from {run}\n"
        text = pattern.sub(lambda match: note + "\n" + body + "\n" + match[2], text)
    DOCUMENT.write_text(text)
    print(f"integration_figures: {len(blocks)} tables of doc/integration.rst rewritten from {run}")


if __name__ == "__main__":
    main()

import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

design = "edinara_djt"
corners = ["slow", "typ", "fast"]
clocks = ["clk", "axi_clk"]
driver = "sg13g2_buf_4"
generator = "scripts/doc_tables.py"

# Rows of the port budget table, in the document's order. A name covers the
# port and the bits of a bus, a name ending in * every port it begins, and
# [m:n] those bits.
budget_rows = [
    ("``cell_data``, ``cell_frame``", None, ["cell_data", "cell_frame"]),
    ("``trig_word``, ``trig_valid``", None, ["trig_word", "trig_valid"]),
    ("``ro_ready``, ``l1a``", None, ["ro_ready", "l1a"]),
    ("``ro_data``, ``ro_valid``, ``ro_last``, ``ro_error``, ``ro_busy``", None,
     ["ro_data", "ro_valid", "ro_last", "ro_error", "ro_busy"]),
    ("AXI4-Lite inputs (``s_axi_*``)", "input", ["s_axi_*"]),
    ("AXI4-Lite outputs (``s_axi_*``)", "output", ["s_axi_*"]),
    ("``test_mode``, ``scan_en``, ``scan_in[14:0]``", None, ["test_mode", "scan_en", "scan_in[14:0]"]),
    ("``scan_out[14:0]``", None, ["scan_out[14:0]"]),
    ("``scan_in[15]``, ``scan_out[15]``", None, ["scan_in[15]", "scan_out[15]"]),
]
resets = ["rst_n", "axi_rst_n"]

# The text below the budget table explains why these ports have no margin.
without_margin = {"test_mode", "s_axi_bresp[0]", "s_axi_rresp[0]"}

# The views' model check takes these uncertainties off its margins.
uncertainty = {"setup": 0.25, "hold": 0.05}


def fail(message):
    print(f"DOC TABLES FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().split("\n")
    except OSError as error:
        fail(f"can't read {path} ({error.strerror})")


def rounded(text):
    return str(Decimal(text).quantize(Decimal("0.001"), ROUND_HALF_UP))


def bare(text):
    return text.rstrip("0").rstrip(".") if "." in text else text


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def covers(name, port):
    if name.endswith("*"):
        return port.startswith(name[:-1])
    bits = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if bits:
        index = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        return bool(index) and index[1] == bits[1] and int(bits[3]) <= int(index[2]) <= int(bits[2])
    return port == name or base(port) == name


def list_table(caption, widths, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {cell}" if cell else lead)
    return lines


def replace_table(lines, name, source, table):
    begin = f".. {name} table: written by {generator} from {source}"
    end = f".. end of {name} table"
    if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(end) < lines.index(begin):
        fail(f"the document needs one line '{begin}' and, after it, one line '{end}'")
    return lines[:lines.index(begin) + 1] + [""] + table + [""] + lines[lines.index(end):]


parser = argparse.ArgumentParser(description="renews the clock insertion, port budget and scan chain tables "
                                 "of the integration notes from a build's reports")
parser.add_argument("--run", required=True, help="the run that the captions name")
parser.add_argument("--views", required=True, type=Path, help="folder written by make views")
parser.add_argument("--scan", required=True, type=Path, help="folder of the scan checks, holding top/")
parser.add_argument("--signoff", required=True, type=Path, help="sign-off's folder of the top")
parser.add_argument("document", type=Path)
arguments = parser.parse_args()
views = arguments.views

# views summary
summary_path = views / "summary.txt"
summary = read_lines(summary_path)
if "VIEWS PASS" not in [line.split(" (")[0] for line in summary]:
    fail(f"{summary_path} has no line VIEWS PASS: the views did not pass")
mean_line = re.compile(r"VIEWS LIBERTY (\w+) mean arrival (\w+) (-?\d+\.\d+) ns \(block\)")
insertion_line = re.compile(r"VIEWS LIBERTY (\w+) insertion (\w+) (rise|fall) (min|max) "
                            r"model (-?\d+\.\d+) block (-?\d+\.\d+) ns")
budget_line = re.compile(r"VIEWS LIBERTY (\w+) budget (input|output) (\w+) (setup|hold) (-?\d+\.\d+) ns "
                         r"on (\w+): margin ([-+]\d+\.\d{3}) ns at (\S+)")
means = {}
insertions = {}
summary_budgets = {}
for line in summary:
    words = line.split()
    if words[:2] != ["VIEWS", "LIBERTY"] or len(words) < 4 or words[3] not in ("mean", "insertion", "budget"):
        continue
    pattern = {"mean": mean_line, "insertion": insertion_line, "budget": budget_line}[words[3]]
    match = pattern.fullmatch(line)
    if not match:
        fail(f"{summary_path}: can't read '{line}'")
    if words[3] == "mean":
        key, value = match.group(1, 2), match[3]
    elif words[3] == "insertion":
        key, value = match.group(1, 2, 3, 4), match[5]
    else:
        key, value = match.group(1, 2, 3, 4), match.group(5, 6, 7, 8)
    found = {"mean": means, "insertion": insertions, "budget": summary_budgets}[words[3]]
    if key in found:
        fail(f"{summary_path} gives {words[3]} {' '.join(key)} twice")
    found[key] = value

# constraints of the functional mode
constraints_path = views / f"{design}_func.sdc"
constraints = read_lines(constraints_path)
delay_line = re.compile(r"set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{(\w+)\}\].*"
                        r"-(min|max)\s.*\[get_ports \{([^\}]+)\}\]")
budgets = {}
for line in constraints:
    if not re.match(r"set_(input|output)_delay\s", line):
        continue
    match = delay_line.fullmatch(line)
    if not match:
        fail(f"{constraints_path}: can't read '{line}'")
    direction, value, clock, side, port = match.groups()
    if side in budgets.setdefault(port, {}):
        fail(f"{constraints_path} gives {port} two -{side} delays, which the table can't show")
    budgets[port][side] = (direction, clock, value)
for port, sides in budgets.items():
    if len(sides) != 2:
        fail(f"{constraints_path} gives {port} a -max or a -min delay without the other")
reset_bound = None
for line in "\n".join(constraints).replace("\\\n", " ").split("\n"):
    match = re.fullmatch(r"set_max_delay\s+-ignore_clock_latency\s+-from\s+(.+?)\s+(\d+\.?\d*)", line.strip())
    if match and sorted(re.findall(r"get_ports \{(\w+)\}", match[1])) == sorted(resets):
        reset_bound = match[2]
if reset_bound is None:
    fail(f"{constraints_path} sets no set_max_delay -ignore_clock_latency from {' and '.join(resets)}")

# model slack of every port
slacks = {}
for corner in corners:
    compare_path = views / "work" / f"compare_{corner}.tsv"
    for line in read_lines(compare_path):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{compare_path}: can't read '{line}'")
        check, _, port = fields[1].partition(" ")
        if check in ("setup", "hold"):
            slacks[corner, check, port] = fields[2]


# Margins are counted as the views' model check counts them, and every
# budget line of the summary must come out again below.
def margin(corner, port, check):
    direction, clock, value = budgets[port]["max" if check == "setup" else "min"]
    if (corner, check, port) not in slacks:
        fail(f"{views}/work/compare_{corner}.tsv has no {check} slack of {port}")
    slack = slacks[corner, check, port]
    if slack == "none":
        return None
    if not re.fullmatch(r"-?\d+(\.\d+)?", slack):
        fail(f"{views}/work/compare_{corner}.tsv gives the {check} slack of {port} as '{slack}'")
    if (corner, clock) not in means:
        fail(f"{summary_path} has no mean arrival of {clock} at {corner}")
    slack, mean, value = float(slack), float(means[corner, clock]), float(value)
    if direction == "input" and check == "setup":
        return slack - mean - value - uncertainty[check]
    if direction == "input":
        return slack + mean + value - uncertainty[check]
    if check == "setup":
        return slack + mean - value - uncertainty[check]
    return slack - mean + value - uncertainty[check]


# summary budget lines checked
groups = {}
for corner in corners:
    for port, sides in budgets.items():
        for side, (direction, clock, value) in sides.items():
            check = "setup" if side == "max" else "hold"
            figure = margin(corner, port, check)
            if figure is not None:
                groups.setdefault((corner, direction, base(port), check), []).append((figure, port, value, clock))
for key, entries in sorted(groups.items()):
    where = f"{key[0]} budget {' '.join(key[1:])}"
    if key not in summary_budgets:
        fail(f"{summary_path} has no line for {where}")
    value, clock, stated, port = summary_budgets[key]
    lowest = min(entry[0] for entry in entries)
    if (lowest, port, value, clock) not in entries or f"{lowest:+.3f}" != stated:
        fail(f"{summary_path} gives {where} as {value} ns on {clock}, margin {stated} ns at {port}; "
             f"the constraints and {views}/work/compare_{key[0]}.tsv give {lowest:+.3f} ns")
for key in summary_budgets:
    if key not in groups:
        fail(f"{summary_path} gives {key[0]} budget {' '.join(key[1:])}, which no constrained port has")

# sign-off's clk mean with driver
report_path = arguments.signoff / "report.json"
try:
    figures = json.loads(report_path.read_text())["figures"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"no figures in {report_path} ({error})")
signoff_arrivals = {}
for name, value in figures.items():
    match = re.fullmatch(r"clock_arrival_clk_func_(\w+)_ns", name)
    if match:
        signoff_arrivals[match[1]] = value
corner_names = {}
for corner in corners:
    named = [name for name in signoff_arrivals if name.startswith(corner + "_")]
    if len(named) != 1:
        fail(f"{report_path} has {len(named)} figures clock_arrival_clk_func_{corner}_*_ns, not one")
    corner_names[corner] = named[0]
    if not isinstance(signoff_arrivals[named[0]], (int, float)):
        fail(f"{report_path} gives clock_arrival_clk_func_{named[0]}_ns as {signoff_arrivals[named[0]]!r}")
    effective_path = arguments.signoff / "timing" / "func" / named[0] / "effective.sdc"
    drivers = re.findall(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{clk\}\]$",
                         "\n".join(read_lines(effective_path)), re.M)
    if drivers != [driver]:
        fail(f"{effective_path} drives clk with {drivers or 'no cell'}, and the table names {driver}")

# clock insertion table
clock_rows = [["corner", "``clk`` mean", "``clk`` earliest to latest", "``axi_clk`` mean",
               "``axi_clk`` earliest to latest", f"``clk`` mean, ``{driver}`` at the pin"]]
for corner in corners:
    row = [f"``{corner_names[corner]}``"]
    for clock in clocks:
        for key in [(corner, clock, "rise", "min"), (corner, clock, "rise", "max")]:
            if key not in insertions:
                fail(f"{summary_path} has no line for {corner} insertion {' '.join(key[1:])}")
        if (corner, clock) not in means:
            fail(f"{summary_path} has no mean arrival of {clock} at {corner}")
        row.append(rounded(means[corner, clock]))
        row.append(f"{rounded(insertions[corner, clock, 'rise', 'min'])} to "
                   f"{rounded(insertions[corner, clock, 'rise', 'max'])}")
    row.append(f"{signoff_arrivals[corner_names[corner]]:.3f}")
    clock_rows.append(row)
clock_table = list_table(f"Clock insertion of run {arguments.run} (rising edge, ns)", "22 13 17 13 17 18", clock_rows)

# port budget table
# Setup margins are the slow corner's and hold margins the fast corner's.
for port in sorted({port for _, _, port in slacks} - set(budgets) - set(resets)):
    fail(f"{port} has neither a budget in {constraints_path} nor a row in the table")
for port in resets:
    if port in budgets:
        fail(f"{constraints_path} gives the reset {port} a budget, which the table doesn't show")
row_ports = [[port for port in budgets if any(covers(name, port) for name in names)
              and direction in (None, budgets[port]["max"][0])] for _, direction, names in budget_rows]
for port in budgets:
    count = sum(port in ports for ports in row_ports)
    if count != 1:
        fail(f"{port} falls in {count} rows of the budget table, not one")
budget_table_rows = [["ports", "clock", "budget (ns)", "setup margin (ns)", "hold margin (ns)"]]
for (label, _, _), ports in zip(budget_rows, row_ports):
    if not ports:
        fail(f"no constrained port falls in the row {label}")
    row_clocks = {budgets[port][side][1] for port in ports for side in ("min", "max")}
    sizes = {budgets[port]["max"][2] for port in ports}
    if len(row_clocks) != 1 or len(sizes) != 1:
        fail(f"the ports of the row {label} have budgets on {len(row_clocks)} clocks and of {len(sizes)} sizes, "
             "and the table shows one of each")
    directions = sorted({budgets[port]["max"][0] for port in ports})
    row = [label, f"``{row_clocks.pop()}``", f"{' and '.join(directions)} {bare(sizes.pop())}"]
    for corner, check in [("slow", "setup"), ("fast", "hold")]:
        margins = {port: margin(corner, port, check) for port in ports}
        for port, value in margins.items():
            if value is None and port not in without_margin:
                fail(f"{port} has no {check} margin at {corner} in {views}/work/compare_{corner}.tsv")
        known = [value for value in margins.values() if value is not None]
        if not known:
            fail(f"the row {label} has no {check} margin at {corner}")
        row.append(f"{min(known):+.3f}")
    budget_table_rows.append(row)
budget_table_rows.append([", ".join(f"``{port}``" for port in resets), "",
                          f"at most {bare(reset_bound)} ns to the synchronizers", "", ""])
budget_table = list_table(f"Port budgets, with margins of run {arguments.run}", "34 10 16 20 20", budget_table_rows)

# scan chains
chains_path = arguments.scan / "top" / "chains.txt"
chain_line = re.compile(r"chain (\d+): (\d+) flops(, inverted)?(?:: (.+))?")
chains = []
total = None
lengths = None
inverted = None
for line in read_lines(chains_path):
    if not line:
        continue
    match = chain_line.fullmatch(line)
    if match:
        if int(match[1]) != len(chains):
            fail(f"{chains_path} lists chain {match[1]} after {len(chains)} chains")
        if match[3]:
            fail(f"{chains_path}: chain {match[1]} is inverted, and the notes say no chain is")
        chains.append((int(match[2]), match[4]))
    elif line.startswith("problem: "):
        fail(f"{chains_path}: {line}")
    elif re.fullmatch(r"flops \d+", line):
        total = int(line.split()[1])
    elif match := re.fullmatch(r"lengths '\{([-\d,]+)\}", line):
        lengths = [int(length) for length in match[1].split(",")]
    elif match := re.fullmatch(r"inverted \d+'b([01]+)", line):
        inverted = match[1]
    else:
        fail(f"{chains_path}: can't read '{line}'")
if not chains or total is None or lengths is None or inverted is None:
    fail(f"{chains_path} lacks its chains or its lines flops, lengths and inverted")
if lengths != [length for length, _ in chains] or total != sum(lengths) or inverted != "0" * len(chains):
    fail(f"{chains_path}: the lines flops, lengths and inverted disagree with its chains")
run_logs = sorted((arguments.scan / "top").glob("run_*.log"))
if not run_logs:
    fail(f"no simulation log run_*.log in {arguments.scan / 'top'}")
for log in run_logs:
    if f"SCAN PASS {len(chains)} chains, {total} flops" not in read_lines(log):
        fail(f"{log} has no line SCAN PASS {len(chains)} chains, {total} flops")

# Neither report of the scan check names the clocks, so a chain's clock is
# that of its scan_in and scan_out budgets in the functional constraints.
scan_rows = [["chain", "clock", "flops", "order from ``scan_in``"]]
for index, (length, route) in enumerate(chains):
    ports = [f"scan_in[{index}]", f"scan_out[{index}]"]
    chain_clocks = {budgets[port][side][1] for port in ports if port in budgets for side in ("min", "max")}
    if len(chain_clocks) != 1 or not all(port in budgets for port in ports):
        fail(f"{constraints_path} gives {' and '.join(ports)} no common clock")
    parts = []
    counted = 0
    for part in route.split(", ") if route else [f"{length} top flops"]:
        segment = re.fullmatch(r"(\w+/\d+) \((\d+)\)", part)
        top = re.fullmatch(r"(\d+) top flops", part)
        if segment:
            parts.append(f"``{segment[1]}``")
            counted += int(segment[2])
        elif top:
            parts.append(part)
            counted += int(top[1])
        else:
            fail(f"{chains_path}: can't read '{part}' in chain {index}")
    if counted != length:
        fail(f"{chains_path}: the parts of chain {index} hold {counted} flops, the chain {length}")
    scan_rows.append([str(index), f"``{chain_clocks.pop()}``", f"{length:,}", ", ".join(parts)])
scan_table = list_table(f"Scan chains of run {arguments.run}", "10 12 12 66", scan_rows)

# tables into the document, between their markers
lines = read_lines(arguments.document)
lines = replace_table(lines, "clock insertion", "the hand-off views and sign-off's timing", clock_table)
lines = replace_table(lines, "port budget", "the hand-off views", budget_table)
lines = replace_table(lines, "scan chain", "the top's scan check", scan_table)
arguments.document.write_text("\n".join(lines))
print(f"DOC TABLES clock insertion at {len(corners)} corners, {len(budget_table_rows) - 1} port budget rows "
      f"and {len(chains)} scan chains of run {arguments.run} written to {arguments.document}")

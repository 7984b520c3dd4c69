#!/usr/bin/env python3
# Release comparison
import argparse
import difflib
import json
import pathlib
import re
import sys

GENERATOR = "tests/release_compare/release_compare.py"
PORT_LINE = re.compile(r"^\s*(input|output)\s+logic\s*((?:signed\b\s*)?(?:\[[^\]]+\])*)\s*(\w+)\s*,?\s*(//.*)?$")
PARAMETER_LINE = re.compile(r"^\s*parameter\s+(\w+\s+)?(\w+)\s*=\s*([^,]+?)\s*,?\s*$")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)", re.M)
SUMMARY_LINE = re.compile(r"^RELEASE COMPARE (PASS|FAIL): clk cycles (\d+), cfg_clk cycles (\d+), mismatches (\d+)$", re.M)
STATUS_LINE = re.compile(r"^RELEASE COMPARE STATUS WORDS: (\d+) read, (\d+) with bit 6 set$", re.M)
RESULT_LINE = re.compile(r"^simulator exit (\d+)$", re.M)
SECONDS_LINE = re.compile(r"^simulator seconds (\d+)$", re.M)

# STATUS and its MASKED_OVER bit, whose reads each run counts
STATUS_ADDRESS = 0x0003
MASKED_OVER_BIT = 6


def word_list(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def load_design(path):
    return json.loads(pathlib.Path(path).read_text())


def run_name(plusargs):
    return plusargs.replace("+", "").replace("=", "-").replace(" ", ",")


def prefix_of(version):
    return "v" + version.replace(".", "") + "_"


def design_files(path):
    design = load_design(path)
    return design["top"], design["files"] + design.get("inc", [])


def base_design(arguments):
    return design_files(pathlib.Path(arguments.base) / arguments.base_design)


def files(arguments):
    print(" ".join(base_design(arguments)[1]))


def changed(arguments):
    # Compare the two releases' RTL file by file, and list every module of a file whose text differs
    version, base_version = arguments.version, arguments.base_version
    inside = dict(entry.split("=", 1) for entry in arguments.inside)
    top, names = design_files("design.json")
    base_top, base_names = base_design(arguments)
    out = pathlib.Path(arguments.out)
    out.unlink(missing_ok=True)
    print(f"release-compare: RTL of release {version} in {arguments.new} against release {base_version} "
          f"in {arguments.base}, file by file")
    if top != base_top:
        sys.exit(f"release-compare: the top is {top} in release {version} and {base_top} in release {base_version}")
    if names != base_names:
        added = [name for name in names if name not in base_names]
        gone = [name for name in base_names if name not in names]
        sys.exit(f"release-compare: the file lists differ (added {', '.join(added) or 'none'}, gone "
                 f"{', '.join(gone) or 'none'}{', same files in another order' if not added and not gone else ''}), "
                 f"so no proof unit by unit can pair the modules")

    differing = []
    for name in names:
        text = (pathlib.Path(arguments.new) / name).read_text()
        base_text = (pathlib.Path(arguments.base) / name).read_text()
        modules, base_modules = MODULE_LINE.findall(text), MODULE_LINE.findall(base_text)
        if modules != base_modules:
            sys.exit(f"release-compare: {name} holds {' '.join(modules) or 'no module'} in release {version} and "
                     f"{' '.join(base_modules) or 'no module'} in release {base_version}, which no proof can pair")
        if text == base_text:
            print(f"  {name:28s} {' '.join(modules):18s} same")
            continue
        lines, base_lines = text.splitlines(keepends=True), base_text.splitlines(keepends=True)
        diff = [line for line in difflib.unified_diff(base_lines, lines, n=0)
                if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        print(f"  {name:28s} {' '.join(modules):18s} differs, {len(diff)} lines changed")
        differing += modules

    # Name any difference of the testbench, which runs both designs alike and is not judged here
    for name in load_design("design.json")["bench"]["files"]:
        base_file = pathlib.Path(arguments.base) / name
        state = "same" if base_file.exists() and base_file.read_text() == pathlib.Path(name).read_text() else "differs"
        print(f"  {name:28s} {'testbench':18s} {state}, not judged")

    # Prove a module that cannot be proved alone inside the unit that holds it
    units = []
    for module in differing:
        unit = inside.get(module, module)
        if unit != module:
            print(f"release-compare: {module} is proved inside {unit}")
        if unit not in units:
            units.append(unit)

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{unit}\n" for unit in units))
    if units:
        print(f"release-compare: units of release {version} that differ from release {base_version} and will be "
              f"proved: {' '.join(units)}")
    else:
        print(f"release-compare: no unit differs from release {base_version}")


def top_interface(path, top):
    # Read the parameters and ports of the top's header, one declaration a line
    text = pathlib.Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % top, text, re.M)
    if not start:
        sys.exit(f"release-compare: no module {top} in {path}")
    end = text.index(");", start.end())
    parameters, ports = [], []
    for line in text[start.end():end].splitlines():
        port = PORT_LINE.match(line)
        parameter = PARAMETER_LINE.match(line)
        if port:
            ports.append((port.group(1), port.group(2) or "", port.group(3)))
        elif parameter:
            parameters.append((parameter.group(1) or "", parameter.group(2), parameter.group(3)))
        elif re.search(r"\b(input|output|inout)\b", line):
            sys.exit(f"release-compare: cannot read the port line '{line.strip()}' of {path}")
    if not ports:
        sys.exit(f"release-compare: no ports read from {path}")
    return parameters, ports


def rename_copy(root, names, prefix, out, source_note):
    # Copy the RTL with every module of the design renamed
    texts = {name: (pathlib.Path(root) / name).read_text() for name in names}
    modules = sorted({match for text in texts.values() for match in MODULE_LINE.findall(text)}, key=len, reverse=True)
    pattern = re.compile(r"\b(%s)\b" % "|".join(modules))
    written = []
    for name, text in texts.items():
        target = pathlib.Path(out) / name
        target.parent.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by {GENERATOR} from {source_note}{name}, modules prefixed {prefix}\n"
        target.write_text(header + pattern.sub(lambda match: prefix + match.group(1), text))
        written.append(str(target))
    return written


def port_bits(width, name):
    width = re.sub(r"^signed\b\s*", "", width)
    if not width:
        return 1
    bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
    if not bounds:
        sys.exit(f"release-compare: cannot read the width {width} of {name}")
    return abs(int(bounds.group(1)) - int(bounds.group(2))) + 1


def wrapper_text(top, parameters, ports, version, base_version):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    new_prefix, base_prefix = prefix_of(version), prefix_of(base_version)
    lines = [f"// Generated by {GENERATOR}: release {version} beside release {base_version}, compared at every output",
             f"module {top} #("]
    lines += [f"  parameter {kind}{name} = {value}{',' if index < len(parameters) - 1 else ''}"
              for index, (kind, name, value) in enumerate(parameters)]
    lines.append(") (")
    lines += [f"  {direction} logic {width + ' ' if width else ''}{name}{',' if index < len(ports) - 1 else ''}"
              for index, (direction, width, name) in enumerate(ports)]
    lines += [");", ""]

    lines.append(f"  // Outputs of release {base_version}")
    lines += [f"  logic {width + ' ' if width else ''}base_{name};" for width, name in outputs]
    lines.append("")

    # The new release drives the ports, so the testbench judges it as well
    parameter_map = ", ".join(f".{name}({name})" for _, name, _ in parameters)
    for prefix, instance, side in ((new_prefix, "u_new", ""), (base_prefix, "u_base", "base_")):
        lines.append(f"  {prefix}{top} #({parameter_map}) {instance} (")
        connections = [f"    .{name} ({side if direction == 'output' else ''}{name})" for direction, _, name in ports]
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # Place every output bit on one bus, the packet outputs at known offsets
    total = sum(port_bits(width, name) for width, name in outputs)
    offsets, low = {}, 0
    for width, name in reversed(outputs):
        offsets[name] = (low, port_bits(width, name))
        low += offsets[name][1]
    for name in ("cfg_out_data", "cfg_out_first", "cfg_out_valid"):
        if name not in offsets:
            sys.exit(f"release-compare: {top} has no output {name}, which the response tracking reads")
    data_low = offsets["cfg_out_data"][0]
    first_bit = offsets["cfg_out_first"][0]
    valid_bit = offsets["cfg_out_valid"][0]
    lines += [f"  wire [{total - 1}:0] new_outputs = {{{', '.join(name for _, name in outputs)}}};",
              f"  wire [{total - 1}:0] base_outputs = {{{', '.join(f'base_{name}' for _, name in outputs)}}};", ""]

    lines += ["  // Arm the comparison once both resets have been asserted",
              "  bit armed = 1'b0;",
              "  initial begin",
              "    fork",
              "      wait (rst_n === 1'b0);",
              "      wait (cfg_rst_n === 1'b0);",
              "    join",
              "    armed = 1'b1;",
              "  end", ""]

    lines += ["  // Response tracking on the packet output: the next data word's address and the words left",
              "  bit response_open = 1'b0;",
              "  logic [15:0] response_address = '0;",
              "  int response_left = 0;", ""]

    lines += ["  // Sample both designs just before each rising edge",
              "  clocking core_sample @(posedge clk);",
              "    input new_outputs, base_outputs, response_open, response_address;",
              "  endclocking",
              "  clocking cfg_sample @(posedge cfg_clk);",
              "    input new_outputs, base_outputs, response_open, response_address, response_left, cfg_out_ready;",
              "  endclocking", ""]

    lines += ["  int core_cycles = 0;",
              "  int cfg_cycles = 0;",
              "  int mismatches = 0;",
              "  int status_words = 0;",
              "  int status_words_set = 0;", ""]

    lines += ["  // Count a mismatch and report the first ten",
              "  function automatic bit report_mismatch();",
              "    mismatches++;",
              "    if (mismatches == 11) $display(\"release compare: further mismatches are counted only\");",
              "    return mismatches <= 10;",
              "  endfunction", ""]

    lines += ["  // Name the word on the packet output",
              "  function automatic string word_kind(logic [" + str(total - 1) + ":0] value, bit open, logic [15:0] address);",
              f"    if (value[{valid_bit}] !== 1'b1) return \"no valid word\";",
              f"    if (value[{first_bit}] === 1'b1) return \"a response header\";",
              "    if (open) return $sformatf(\"the data word at address %h\", address);",
              "    return \"a data word outside any response\";",
              "  endfunction", ""]

    lines += ["  // Compare every output bit in four states, and name the ports that differ",
              f"  function automatic void compare(string clock_name, logic [{total - 1}:0] new_value,",
              f"                                  logic [{total - 1}:0] base_value, bit open, logic [15:0] address);",
              f"    logic [{total - 1}:0] differ;",
              "    string word;",
              "    if (new_value === base_value) return;",
              f"    for (int i = 0; i < {total}; i++) differ[i] = new_value[i] !== base_value[i];",
              "    word = word_kind(base_value, open, address);",
              "    if (!report_mismatch()) return;"]
    for width, name in outputs:
        start, bits = offsets[name]
        part = f"[{start + bits - 1}:{start}]"
        where = ", in %s" if name == "cfg_out_data" else ""
        extra = ", word" if name == "cfg_out_data" else ""
        lines.append(f"    if (differ{part} != 0)")
        lines.append(f"      $error(\"release compare: %s edge at %0.3f ns, {name} is %h, release {base_version} gives %h, "
                     f"bits %h differ{where}\", clock_name, $realtime, new_value{part}, base_value{part}, "
                     f"differ{part}{extra});")
    lines += ["  endfunction", ""]

    lines += ["  always @(core_sample) begin",
              "    if (armed) begin",
              "      core_cycles++;",
              "      compare(\"clk\", core_sample.new_outputs, core_sample.base_outputs, core_sample.response_open,",
              "              core_sample.response_address);",
              "    end",
              "  end", ""]

    status_word = (f"transfer && base_value[{first_bit}] !== 1'b1 && cfg_sample.response_open"
                   f" && cfg_sample.response_address == 16'h{STATUS_ADDRESS:04X}")
    lines += ["  always @(cfg_sample) begin",
              "    bit transfer;",
              f"    logic [{total - 1}:0] base_value;",
              "    base_value = cfg_sample.base_outputs;",
              f"    transfer = base_value[{valid_bit}] === 1'b1 && cfg_sample.cfg_out_ready === 1'b1;",
              "    if (armed) begin",
              "      cfg_cycles++;",
              "      compare(\"cfg_clk\", cfg_sample.new_outputs, base_value, cfg_sample.response_open,",
              "              cfg_sample.response_address);",
              f"      if ({status_word}) begin",
              "        status_words++;",
              f"        if (base_value[{data_low + MASKED_OVER_BIT}] === 1'b1) status_words_set++;",
              "      end",
              "    end",
              "",
              "    // Follow the response packets: a read header opens one, each data word steps its address",
              "    if (transfer) begin",
              f"      if (base_value[{first_bit}] === 1'b1) begin",
              f"        response_open = base_value[{data_low + 31}:{data_low + 28}] == 4'd2;",
              f"        response_address = base_value[{data_low + 15}:{data_low}];",
              f"        response_left = int'(base_value[{data_low + 27}:{data_low + 16}]) + 1;",
              "      end else if (cfg_sample.response_open) begin",
              "        response_address = cfg_sample.response_address + 16'd1;",
              "        response_left = cfg_sample.response_left - 1;",
              "        response_open = response_left > 0;",
              "      end",
              "    end",
              "  end", ""]

    lines += ["  final begin",
              "    $display(\"RELEASE COMPARE %s: clk cycles %0d, cfg_clk cycles %0d, mismatches %0d\",",
              "             mismatches == 0 ? \"PASS\" : \"FAIL\", core_cycles, cfg_cycles, mismatches);",
              "    $display(\"RELEASE COMPARE STATUS WORDS: %0d read, %0d with bit 6 set\", status_words, status_words_set);",
              "    if (mismatches != 0) $error(\"release compare: %0d mismatching edges\", mismatches);",
              "  end", "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def wrapper(arguments):
    design = load_design("design.json")
    top, names = design_files("design.json")
    _, base_names = base_design(arguments)
    parameters, ports = top_interface(pathlib.Path(arguments.new) / f"rtl/{top}.sv", top)
    base_parameters, base_ports = top_interface(pathlib.Path(arguments.base) / f"rtl/{top}.sv", top)

    # Refuse a change of ports or parameters, which no cycle comparison can judge
    if ports != base_ports:
        sys.exit(f"release-compare: the ports of {top} differ between release {arguments.version} and "
                 f"{arguments.base_version}")
    if [name for _, name, _ in parameters] != [name for _, name, _ in base_parameters]:
        sys.exit(f"release-compare: the parameters of {top} differ between release {arguments.version} and "
                 f"{arguments.base_version}")

    out = pathlib.Path(arguments.out)
    new_prefix, base_prefix = prefix_of(arguments.version), prefix_of(arguments.base_version)
    new_written = rename_copy(arguments.new, names, new_prefix, out / new_prefix.rstrip("_"),
                              f"{arguments.note}release {arguments.version} ")
    base_written = rename_copy(arguments.base, base_names, base_prefix, out / base_prefix.rstrip("_"),
                               f"release {arguments.base_version} ")
    wrapper_path = out / f"{top}_compare.sv"
    wrapper_path.write_text(wrapper_text(top, parameters, ports, arguments.version, arguments.base_version))

    # List the models, both designs, the wrapper and the testbench
    file_list = ["+define+FUNCTIONAL", *arguments.models, *new_written, *base_written, str(wrapper_path),
                 *design["bench"]["files"]]
    (out / "files.f").write_text("\n".join(file_list) + "\n")
    outputs = sum(1 for direction, _, _ in ports if direction == "output")
    print(f"release-compare: wrapper {wrapper_path} runs {arguments.note}release {arguments.version} beside release "
          f"{arguments.base_version} and compares {outputs} outputs")


def broken(arguments):
    # Copy the RTL with texts replaced, each found exactly once
    out = pathlib.Path(arguments.out)
    for name in arguments.files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pathlib.Path(name).read_text())
    for name, find, replace in arguments.edit:
        changed_file = out / name
        text = changed_file.read_text()
        if text.count(find) != 1:
            sys.exit(f"release-compare: '{find}' is not found exactly once in {changed_file}")
        changed_file.write_text(text.replace(find, replace))
        print(f"release-compare: {changed_file} has '{replace}' in place of '{find}'")


def unit_wrapper(arguments):
    # Copy the base release's module renamed, with any input that the new release added left open
    unit = arguments.unit
    base_version = arguments.base_version
    _, new_ports = top_interface(pathlib.Path(arguments.new) / f"rtl/{unit}.sv", unit)
    base_file = pathlib.Path(arguments.base) / f"rtl/{unit}.sv"
    _, base_ports = top_interface(base_file, unit)
    base_by_name = {name: (direction, width.replace(" ", "")) for direction, width, name in base_ports}
    new_names = {name for _, _, name in new_ports}
    for name in base_by_name:
        if name not in new_names:
            sys.exit(f"release-compare: port {name} of release {base_version}'s {unit} is gone")
    open_inputs = []
    for direction, width, name in new_ports:
        if name not in base_by_name:
            if direction != "input":
                sys.exit(f"release-compare: the new output {name} of {unit} has no twin in release {base_version}")
            open_inputs.append((width, name))
        elif base_by_name[name] != (direction, width.replace(" ", "")):
            sys.exit(f"release-compare: port {name} of {unit} changed its direction or width")

    # Keep every inner name, so that registers and macros pair with the new release's by name
    text = base_file.read_text()
    header = re.search(r"^\s*module\s+%s\b" % unit, text, re.M)
    first_port = next(match for match in re.finditer(r"^.*$", text[header.end():], re.M) if PORT_LINE.match(match.group(0)))
    at = header.end() + first_port.start()
    added = "".join("  input logic %s%s,\n" % (width + " " if width else "", name) for width, name in open_inputs)
    text = text[:at] + added + text[at:]
    text = text[:header.start()] + re.sub(r"module\s+%s\b" % unit, f"module base_{unit}", text[header.start():], count=1)
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// Generated by {GENERATOR} from release {base_version}'s {unit}, renamed, with the ports of "
                   f"release {arguments.version}\n" + text)
    note = f", {' '.join(name for _, name in open_inputs)} left open" if open_inputs else ""
    print(f"release-compare: {out} is release {base_version}'s {unit} with {len(new_ports)} ports{note}")


def unit_summary(arguments):
    # Judge every unit that differs from its steps: a difference, an undecided proof or a step that did not run fails
    version, base_version = arguments.version, arguments.base_version
    listed = pathlib.Path(arguments.dir) / "changed.txt"
    if arguments.only:
        units = arguments.only
    elif not listed.exists():
        print(f"RELEASE UNITS FAIL: {listed} is missing, so the texts of the releases were not compared")
        sys.exit(1)
    else:
        units = listed.read_text().split()
    if not units:
        print("RELEASE UNITS PASS: no unit differs; no proof was needed")
        return
    verdicts = {"proved": [], "not equal": [], "undecided": [], "failed to run": []}
    notes = []
    proofs = ("rtl", "base")
    line = "%-14s %-13s %-15s %-18s %-13s"
    print(line % ("unit", "synthesis", "vs its RTL", f"vs {base_version}", "verdict"))
    for unit in units:
        status_file = pathlib.Path(arguments.dir) / f"{unit}.status"
        steps = {}
        if status_file.exists():
            for entry in status_file.read_text().splitlines():
                fields = entry.split()
                if len(fields) != 3 or not all(field.isdigit() for field in fields[1:]):
                    sys.exit(f"release-compare: cannot read the line '{entry}' of {status_file}")
                steps[fields[0]] = (int(fields[1]), int(fields[2]))
        else:
            notes.append(f"{unit}: no status file, so its proof did not run to the end")
        statuses = {step: steps.get(step, (None, 0))[0] for step in ("synthesis",) + proofs}
        if steps.get("entries", (0, 0))[0] != 0:
            verdict = "failed to run"
            notes.append(f"{unit}: no clocks, resets and parameters are given for it, so it was not proved")
        elif any(statuses[step] == 1 for step in proofs):
            verdict = "not equal"
        elif statuses["synthesis"] != 0 or any(statuses[step] not in (0, 2) for step in proofs):
            verdict = "failed to run"
        elif any(statuses[step] == 2 for step in proofs):
            verdict = "undecided"
        else:
            verdict = "proved"
        verdicts[verdict].append(unit)
        cells = []
        for step in ("synthesis",) + proofs:
            status, seconds = steps.get(step, (None, 0))
            cells.append("-" if status is None else f"exit {status}, {seconds} s")
        print(line % (unit, *cells, verdict))
    for note in notes:
        print(note)

    # Name the bench runs that stand for a proof that did not decide
    undecided = verdicts["undecided"]
    if undecided:
        print(f"Undecided within the proof's budget: {word_list(undecided)}.", end=" ")
        if arguments.bench and arguments.runs and arguments.periods:
            rows = bench_results(arguments.bench, arguments.runs, arguments.periods)
            passed = sum(row[-1] for row in rows)
            print(f"Only the bench runs side by side stand for {'it' if len(undecided) == 1 else 'them'}: "
                  f"{passed} of {len(rows)} pass, {len(arguments.runs)} runs at {word_list(arguments.periods)} ns "
                  f"({arguments.bench}/summary.txt).")
        else:
            print("No bench run side by side was made with this proof.")

    failed = verdicts["not equal"] + verdicts["failed to run"] + verdicts["undecided"]
    proved = len(verdicts["proved"])
    if failed:
        print(f"RELEASE UNITS FAIL: "
              + ", ".join(f"{kind} {' '.join(names)}" for kind, names in verdicts.items() if names and kind != "proved")
              + f", {proved} of {len(units)} proved equal to release {base_version}")
        sys.exit(1)
    print(f"RELEASE UNITS PASS: {proved} of {len(units)} units of release {version} that differ in text proved equal "
          f"to release {base_version} from reset")


def runs(arguments):
    print(" ".join(run_name(plusargs) for plusargs in load_design("design.json")["bench"]["plusargs"]))


def plusargs(arguments):
    for entry in load_design("design.json")["bench"]["plusargs"]:
        if run_name(entry) == arguments.name:
            print(entry)
            return
    sys.exit(f"release-compare: no bench run named {arguments.name}")


def bench_results(folder, runs, periods):
    # Read every run's log at every period; a missing or unread log is a failed run
    rows = []
    for name in runs:
        for period in periods:
            log = pathlib.Path(folder) / period / f"{name}.log"
            text = log.read_text(errors="replace") if log.exists() else ""
            compared = SUMMARY_LINE.findall(text)
            status_words = STATUS_LINE.findall(text)
            result = RESULT_LINE.findall(text)
            seconds = SECONDS_LINE.findall(text)
            bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text else "FAIL"
            if not compared or not status_words or not result:
                rows.append((name, period, bench, seconds[-1] if seconds else "-", "-", "-", "-", "-",
                             "FAIL (no summary)", False))
                continue
            verdict, core_cycles, cfg_cycles, mismatches = compared[-1]
            words, words_set = status_words[-1]
            good = (verdict == "PASS" and bench == "PASS" and result[-1] == "0" and int(mismatches) == 0
                    and int(core_cycles) > 0 and int(cfg_cycles) > 0)
            rows.append((name, period, bench, seconds[-1] if seconds else "-", core_cycles, cfg_cycles, mismatches,
                         f"{words} ({words_set})", "pass" if good else "FAIL", good))
    return rows


def summary(arguments):
    # Judge every run at every period, and fail on one that is missing or unread
    rows = bench_results(arguments.dir, arguments.runs, arguments.periods)
    failed = sum(not row[-1] for row in rows)
    line = "%-32s %7s %-6s %8s %11s %14s %11s %16s  %s"
    print(line % ("run", "period", "bench", "seconds", "clk cycles", "cfg_clk cycles", "mismatches", "STATUS (bit 6)",
                  "result"))
    for row in rows:
        print(line % row[:-1])
    print(f"RELEASE COMPARE {'FAIL' if failed else 'PASS'}: {len(rows) - failed} of {len(rows)} runs of release "
          f"{arguments.version} ({len(arguments.runs)} runs at {word_list(arguments.periods)} ns) equal to release "
          f"{arguments.base_version} at every output in every cycle")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    # Where each release's RTL lies
    sides = argparse.ArgumentParser(add_help=False)
    sides.add_argument("--new", default=".")
    sides.add_argument("--base", required=True)
    sides.add_argument("--base-design", required=True)
    sides.add_argument("--version", required=True)
    sides.add_argument("--base-version", required=True)

    command = commands.add_parser("files", parents=[sides])
    command.set_defaults(action=files)
    command = commands.add_parser("changed", parents=[sides])
    command.add_argument("--inside", action="append", default=[], metavar="MODULE=UNIT")
    command.add_argument("--out", required=True)
    command.set_defaults(action=changed)
    command = commands.add_parser("wrapper", parents=[sides])
    command.add_argument("--note", default="")
    command.add_argument("--out", required=True)
    command.add_argument("models", nargs="*")
    command.set_defaults(action=wrapper)
    command = commands.add_parser("unit-wrapper", parents=[sides])
    command.add_argument("unit")
    command.add_argument("--out", required=True)
    command.set_defaults(action=unit_wrapper)
    command = commands.add_parser("broken")
    command.add_argument("out")
    command.add_argument("--files", nargs="+", required=True)
    command.add_argument("--edit", nargs=3, action="append", required=True, metavar=("FILE", "FIND", "REPLACE"))
    command.set_defaults(action=broken)
    command = commands.add_parser("unit-summary")
    command.add_argument("dir")
    command.add_argument("--only", nargs="+", default=[])
    command.add_argument("--bench", default="")
    command.add_argument("--runs", nargs="+", default=[])
    command.add_argument("--periods", nargs="+", default=[])
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.set_defaults(action=unit_summary)
    command = commands.add_parser("runs")
    command.set_defaults(action=runs)
    command = commands.add_parser("plusargs")
    command.add_argument("name")
    command.set_defaults(action=plusargs)
    command = commands.add_parser("summary")
    command.add_argument("dir")
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--periods", nargs="+", required=True)
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.set_defaults(action=summary)
    arguments = parser.parse_args()
    arguments.action(arguments)

#!/usr/bin/env python3
# Release comparison
import argparse
import json
import pathlib
import re
import subprocess
import sys

GENERATOR = "tests/release_compare/release_compare.py"
PORT_LINE = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)\s*,?\s*(//.*)?$")
PARAMETER_LINE = re.compile(r"^\s*parameter\s+(\w+\s+)?(\w+)\s*=\s*([^,]+?)\s*,?\s*$")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)", re.M)
SUMMARY_LINE = re.compile(r"^RELEASE COMPARE (PASS|FAIL): clk cycles (\d+), cfg_clk cycles (\d+), mismatches (\d+)$", re.M)
RESULT_LINE = re.compile(r"^simulator exit (\d+)$", re.M)
SECONDS_LINE = re.compile(r"^simulator seconds (\d+)$", re.M)


def load_design(root):
    return json.loads((pathlib.Path(root) / "design.json").read_text())


def run_name(plusargs):
    return plusargs.replace("+", "").replace("=", "-").replace(" ", ",")


def release_prefix(version):
    return "v" + version.replace(".", "") + "_"


def git_show(commit, name):
    return subprocess.run(["git", "show", f"{commit}:{name}"], check=True, capture_output=True, text=True).stdout


def extract(arguments):
    # Write the release's design.json and RTL as git holds them
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design_text = git_show(arguments.commit, "design.json")
    (out / "design.json").write_text(design_text)
    files = json.loads(design_text)["files"]
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(git_show(arguments.commit, name))
    print(f"release-compare: {len(files)} RTL files of {arguments.commit} in {out}")

    # Apply the release's own patch of that commit to the copy
    if arguments.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                input=git_show(arguments.commit, arguments.patch), capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"release-compare: {arguments.patch} of {arguments.commit} does not apply to {out}")
        print(f"release-compare: {arguments.patch} of {arguments.commit} applied to {out}")


def module_texts(root, files, commit=None):
    # Map every module to the text of its file
    texts = {}
    for name in files:
        text = git_show(commit, name) if commit else (pathlib.Path(root) / name).read_text()
        for module in MODULE_LINE.findall(text):
            texts[module] = text
    return texts


def changed(arguments):
    # Name the modules whose text differs from each release, and fail on one that no proof covers
    design = load_design(".")
    current = module_texts(".", design["files"])
    release = load_design(arguments.release)
    baselines = [(f"release {arguments.version}", module_texts(arguments.release, release["files"]))]
    if arguments.earlier:
        commit, version = arguments.earlier
        earlier_files = json.loads(git_show(commit, "design.json"))["files"]
        baselines.append((f"release {version} (commit {commit})", module_texts(".", earlier_files, commit)))
    missing = set()
    for name, texts in baselines:
        differing = [module for module in current if texts.get(module) != current[module]]
        gone = [module for module in texts if module not in current]
        print(f"release-compare: text differs from {name} in {', '.join(differing) or 'no module'}"
              + (f", and {', '.join(gone)} is gone" if gone else ""))
        missing.update(module for module in differing if module not in arguments.units)
    if missing:
        sys.exit(f"release-compare: {', '.join(sorted(missing))} differs but is not among the units proved "
                 f"({' '.join(arguments.units)})")
    print(f"release-compare: every module that differs is among the units proved ({' '.join(arguments.units)})")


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


def rename_copy(root, files, prefix, out, source_note):
    # Copy the RTL with every module of the design renamed
    texts = {name: (pathlib.Path(root) / name).read_text() for name in files}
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
    if not width:
        return 1
    bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
    if not bounds:
        sys.exit(f"release-compare: cannot read the width {width} of {name}")
    return abs(int(bounds.group(1)) - int(bounds.group(2))) + 1


def wrapper_text(top, parameters, ports, new_prefix, release_prefix, version):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = [f"// Generated by {GENERATOR}: the current RTL beside release {version}, compared at every output",
             f"module {top} #("]
    lines += [f"  parameter {kind}{name} = {value}{',' if index < len(parameters) - 1 else ''}"
              for index, (kind, name, value) in enumerate(parameters)]
    lines.append(") (")
    lines += [f"  {direction} logic {width + ' ' if width else ''}{name}{',' if index < len(ports) - 1 else ''}"
              for index, (direction, width, name) in enumerate(ports)]
    lines += [");", ""]

    lines.append("  // Outputs of the release")
    lines += [f"  logic {width + ' ' if width else ''}release_{name};" for width, name in outputs]
    lines.append("")

    parameter_map = ", ".join(f".{name}({name})" for _, name, _ in parameters)
    for prefix, instance, side in ((new_prefix, "u_new", ""), (release_prefix, "u_release", "release_")):
        lines.append(f"  {prefix}{top} #({parameter_map}) {instance} (")
        connections = [f"    .{name} ({side if direction == 'output' else ''}{name})" for direction, _, name in ports]
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    new_bus = ", ".join(name for _, name in outputs)
    release_bus = ", ".join(f"release_{name}" for _, name in outputs)
    total = sum(port_bits(width, name) for width, name in outputs)
    lines += [f"  wire [{total - 1}:0] new_outputs = {{{new_bus}}};",
              f"  wire [{total - 1}:0] release_outputs = {{{release_bus}}};", ""]

    lines += ["  // Arm each clock's comparison once both resets have been asserted",
              "  bit armed = 1'b0;",
              "  initial begin",
              "    fork",
              "      wait (rst_n === 1'b0);",
              "      wait (cfg_rst_n === 1'b0);",
              "    join",
              "    armed = 1'b1;",
              "  end", ""]

    lines += ["  // Sample both designs just before each rising edge",
              "  clocking core_sample @(posedge clk);",
              "    input new_outputs, release_outputs;",
              "  endclocking",
              "  clocking cfg_sample @(posedge cfg_clk);",
              "    input new_outputs, release_outputs;",
              "  endclocking", ""]

    lines += ["  int core_cycles = 0;",
              "  int cfg_cycles = 0;",
              "  int mismatches = 0;", ""]

    lines += ["  // Report the ports of the first mismatching cycles",
              f"  function automatic void compare(string clock_name, logic [{total - 1}:0] new_value,",
              f"                                  logic [{total - 1}:0] release_value);",
              "    if (new_value === release_value) return;",
              "    mismatches++;",
              "    if (mismatches > 10) return;"]
    low = 0
    for width, name in reversed(outputs):
        bits = port_bits(width, name)
        part = f"[{low + bits - 1}:{low}]"
        lines.append(f"    if (new_value{part} !== release_value{part})")
        lines.append(f"      $error(\"release compare: %s edge at %0.3f ns, {name} is %h, release {version} gives %h, "
                     f"mismatch %0d\", clock_name, $realtime, new_value{part}, release_value{part}, mismatches);")
        low += bits
    lines += ["    if (mismatches == 10) $display(\"release compare: further mismatches are counted only\");",
              "  endfunction", ""]

    lines += ["  always @(core_sample) begin",
              "    if (armed) begin",
              "      core_cycles++;",
              "      compare(\"clk\", core_sample.new_outputs, core_sample.release_outputs);",
              "    end",
              "  end", "",
              "  always @(cfg_sample) begin",
              "    if (armed) begin",
              "      cfg_cycles++;",
              "      compare(\"cfg_clk\", cfg_sample.new_outputs, cfg_sample.release_outputs);",
              "    end",
              "  end", ""]

    lines += ["  final begin",
              "    $display(\"RELEASE COMPARE %s: clk cycles %0d, cfg_clk cycles %0d, mismatches %0d\",",
              "             mismatches == 0 ? \"PASS\" : \"FAIL\", core_cycles, cfg_cycles, mismatches);",
              "    if (mismatches != 0) $error(\"release compare: %0d mismatching cycles\", mismatches);",
              "  end", "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def wrapper(arguments):
    current = load_design(arguments.current)
    release = load_design(arguments.release)
    top = current["top"]
    parameters, ports = top_interface(pathlib.Path(arguments.current) / f"rtl/{top}.sv", top)
    release_parameters, release_ports = top_interface(pathlib.Path(arguments.release) / f"rtl/{top}.sv", top)

    # Refuse a change of ports or parameters, which no cycle comparison can judge
    if ports != release_ports:
        sys.exit(f"release-compare: the ports of {top} differ from release {arguments.version}'s")
    if [name for _, name, _ in parameters] != [name for _, name, _ in release_parameters]:
        sys.exit(f"release-compare: the parameters of {top} differ from release {arguments.version}'s")

    out = pathlib.Path(arguments.out)
    prefix = release_prefix(arguments.version)
    new_files = rename_copy(arguments.current, current["files"], "new_", out / "new", arguments.current_note)
    release_files = rename_copy(arguments.release, release["files"], prefix, out / prefix.rstrip("_"),
                                f"release {arguments.version} ")
    wrapper_path = out / f"{top}_compare.sv"
    wrapper_path.write_text(wrapper_text(top, parameters, ports, "new_", prefix, arguments.version))

    # List the models, both designs, the wrapper and the bench
    file_list = ["+define+FUNCTIONAL", *arguments.models, *new_files, *release_files, str(wrapper_path),
                 *current["bench"]["files"]]
    (out / "files.f").write_text("\n".join(file_list) + "\n")
    outputs = sum(1 for direction, _, _ in ports if direction == "output")
    print(f"release-compare: wrapper {wrapper_path} compares {outputs} outputs of {top} "
          f"with release {arguments.version}")


def broken(arguments):
    # Copy the current RTL with one text replaced
    design = load_design(".")
    out = pathlib.Path(arguments.out)
    for name in design["files"] + ["design.json"]:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pathlib.Path(name).read_text())
    changed_file = out / arguments.file
    text = changed_file.read_text()
    if text.count(arguments.find) != 1:
        sys.exit(f"release-compare: '{arguments.find}' is not found exactly once in {changed_file}")
    changed_file.write_text(text.replace(arguments.find, arguments.replace))
    print(f"release-compare: {changed_file} has '{arguments.replace}' in place of '{arguments.find}'")


def unit_wrapper(arguments):
    # Copy the release's module renamed, with the inputs that the current one added left open
    unit = arguments.unit
    version = arguments.version
    _, current_ports = top_interface(pathlib.Path(arguments.current) / f"rtl/{unit}.sv", unit)
    release_file = pathlib.Path(arguments.release) / f"rtl/{unit}.sv"
    _, release_ports = top_interface(release_file, unit)
    release_by_name = {name: (direction, width.replace(" ", "")) for direction, width, name in release_ports}
    current_names = {name for _, _, name in current_ports}
    for name in release_by_name:
        if name not in current_names:
            sys.exit(f"release-compare: port {name} of release {version}'s {unit} is gone")
    open_inputs = []
    for direction, width, name in current_ports:
        if name not in release_by_name:
            if direction != "input":
                sys.exit(f"release-compare: the new output {name} of {unit} has no twin in release {version}")
            open_inputs.append((width, name))
        elif release_by_name[name] != (direction, width.replace(" ", "")):
            sys.exit(f"release-compare: port {name} of {unit} changed its direction or width")

    # Keep every inner name, so that registers and macros pair with the current unit's by name
    text = release_file.read_text()
    header = re.search(r"^\s*module\s+%s\b" % unit, text, re.M)
    first_port = next(match for match in re.finditer(r"^.*$", text[header.end():], re.M) if PORT_LINE.match(match.group(0)))
    at = header.end() + first_port.start()
    added = "".join("  input logic %s%s,\n" % (width + " " if width else "", name) for width, name in open_inputs)
    text = text[:at] + added + text[at:]
    text = text[:header.start()] + re.sub(r"module\s+%s\b" % unit, f"module release_{unit}", text[header.start():], count=1)
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// Generated by {GENERATOR} from release {version}'s {unit}, renamed, with the current ports\n" + text)
    note = f", {' '.join(name for _, name in open_inputs)} left open" if open_inputs else ""
    print(f"release-compare: {out} is release {version}'s {unit} with {len(current_ports)} ports{note}")


def unit_summary(arguments):
    # Judge every unit from its steps: a difference or a step that did not run fails
    verdicts = {"proved": [], "not equal": [], "undecided": [], "failed to run": []}
    version = arguments.version
    line = "%-18s %-14s %-22s %-22s %s"
    print(line % ("unit", "synthesis", "netlist vs its RTL", f"netlist vs {version}", "verdict"))
    for unit in arguments.units:
        status_file = pathlib.Path(arguments.dir) / f"{unit}.status"
        steps = {}
        if status_file.exists():
            for entry in status_file.read_text().splitlines():
                fields = entry.split()
                if len(fields) != 3 or not all(field.isdigit() for field in fields[1:]):
                    sys.exit(f"release-compare: cannot read the line '{entry}' of {status_file}")
                steps[fields[0]] = (int(fields[1]), int(fields[2]))
        cells = []
        for step in ("synthesis", "rtl", "release"):
            status, seconds = steps.get(step, (None, 0))
            cells.append("-" if status is None else f"exit {status}, {seconds} s")
        statuses = [steps.get(step, (None, 0))[0] for step in ("synthesis", "rtl", "release")]
        if 1 in statuses[1:]:
            verdict = "not equal"
        elif any(status not in (0, 1, 2) for status in statuses):
            verdict = "failed to run"
        elif 2 in statuses:
            verdict = "undecided"
        else:
            verdict = "proved"
        verdicts[verdict].append(unit)
        print(line % (unit, *cells, verdict))
    failed = verdicts["not equal"] + verdicts["failed to run"]
    proved = len(verdicts["proved"])
    if failed:
        print(f"RELEASE UNITS FAIL: {', '.join(failed)} not proved for a difference or a step that did not run, "
              f"{proved} of {len(arguments.units)} proved equal to release {version}")
        sys.exit(1)
    left = verdicts["undecided"] + ([arguments.left] if arguments.left else [])
    if left:
        print(f"RELEASE UNITS UNDECIDED: {', '.join(left)}, shown by the bench runs side by side alone. "
              f"{proved} of {len(arguments.units)} units proved equal to release {version}")
        return
    print(f"RELEASE UNITS PROVED: {proved} of {len(arguments.units)} units equal to release {version}")


def runs(arguments):
    print(" ".join(run_name(plusargs) for plusargs in load_design(".")["bench"]["plusargs"]))


def plusargs(arguments):
    for entry in load_design(".")["bench"]["plusargs"]:
        if run_name(entry) == arguments.name:
            print(entry)
            return
    sys.exit(f"release-compare: no bench run named {arguments.name}")


def summary(arguments):
    # Judge every run from its log, and fail on one that is missing or unread
    rows, failed = [], 0
    for name in arguments.runs:
        log = pathlib.Path(arguments.dir) / f"{name}.log"
        text = log.read_text(errors="replace") if log.exists() else ""
        compared = SUMMARY_LINE.findall(text)
        result = RESULT_LINE.findall(text)
        seconds = SECONDS_LINE.findall(text)
        bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text else "FAIL"
        if not compared or not result:
            rows.append((name, bench, seconds[-1] if seconds else "-", "-", "-", "-", "FAIL (no summary)"))
            failed += 1
            continue
        verdict, core_cycles, cfg_cycles, mismatches = compared[-1]
        good = (verdict == "PASS" and bench == "PASS" and result[-1] == "0" and int(mismatches) == 0
                and int(core_cycles) > 0 and int(cfg_cycles) > 0)
        failed += not good
        rows.append((name, bench, seconds[-1] if seconds else "-", core_cycles, cfg_cycles, mismatches,
                     "pass" if good else "FAIL"))
    line = "%-18s %-6s %8s %12s %14s %11s  %s"
    print(line % ("run", "bench", "seconds", "clk cycles", "cfg_clk cycles", "mismatches", "result"))
    for row in rows:
        print(line % row)
    print(f"RELEASE COMPARE {'FAIL' if failed else 'PASS'}: {len(rows) - failed} of {len(rows)} runs equal to "
          f"release {arguments.version}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("extract")
    command.add_argument("commit")
    command.add_argument("out")
    command.add_argument("--patch", default="")
    command.set_defaults(action=extract)
    command = commands.add_parser("changed")
    command.add_argument("--release", required=True)
    command.add_argument("--version", required=True)
    command.add_argument("--earlier", nargs=2, metavar=("COMMIT", "VERSION"))
    command.add_argument("units", nargs="+")
    command.set_defaults(action=changed)
    command = commands.add_parser("wrapper")
    command.add_argument("--current", default=".")
    command.add_argument("--current-note", default="")
    command.add_argument("--release", required=True)
    command.add_argument("--version", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("models", nargs="*")
    command.set_defaults(action=wrapper)
    command = commands.add_parser("broken")
    command.add_argument("out")
    command.add_argument("file")
    command.add_argument("find")
    command.add_argument("replace")
    command.set_defaults(action=broken)
    command = commands.add_parser("unit-wrapper")
    command.add_argument("unit")
    command.add_argument("--current", default=".")
    command.add_argument("--release", required=True)
    command.add_argument("--version", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=unit_wrapper)
    command = commands.add_parser("unit-summary")
    command.add_argument("dir")
    command.add_argument("units", nargs="+")
    command.add_argument("--version", required=True)
    command.add_argument("--left", default="")
    command.set_defaults(action=unit_summary)
    command = commands.add_parser("runs")
    command.set_defaults(action=runs)
    command = commands.add_parser("plusargs")
    command.add_argument("name")
    command.set_defaults(action=plusargs)
    command = commands.add_parser("summary")
    command.add_argument("dir")
    command.add_argument("runs", nargs="+")
    command.add_argument("--version", required=True)
    command.set_defaults(action=summary)
    arguments = parser.parse_args()
    arguments.action(arguments)

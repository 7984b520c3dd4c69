#!/usr/bin/env python3
# Release comparison
import argparse
import json
import pathlib
import re
import sys

GENERATOR = "tests/release_compare/release_compare.py"
PORT_LINE = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+)\s*,?\s*(//.*)?$")
PARAMETER_LINE = re.compile(r"^\s*parameter\s+(\w+\s+)?(\w+)\s*=\s*([^,]+?)\s*,?\s*$")
MODULE_LINE = re.compile(r"^\s*module\s+(\w+)", re.M)
SUMMARY_LINE = re.compile(r"^RELEASE COMPARE (PASS|FAIL): clk cycles (\d+), cfg_clk cycles (\d+), mismatches (\d+)$", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.M | re.S)
DIFFERENCE_LINE = re.compile(r"^RELEASE COMPARE DIFFERENCES: STATUS bit 6 in (\d+) response words over (\d+) sampled edges, "
                             r"(\d+) STATUS reads with bit 6 set in (\d+)$", re.M)
RESULT_LINE = re.compile(r"^simulator exit (\d+)$", re.M)
SECONDS_LINE = re.compile(r"^simulator seconds (\d+)$", re.M)

# Address of STATUS and the bit that release 1.4 adds to it
STATUS_ADDRESS = 0x0003
STATUS_BIT = 6

# Signals of release 1.3 that state when release 1.4 sets STATUS bit 6, and where control answers a STATUS read.
# The set term is the alarm's compare of release 1.3 with the mask bit taken as it is, not inverted.
PROBES = [
    ("logic", "core_rst_n", "u_base.core_rst_n"),
    ("logic", "masked_compare",
     "u_base.u_spectrum.group_finished & (&u_base.u_spectrum.out_group)"
     " & (u_base.u_spectrum.band_sum > u_base.u_spectrum.threshold_used)"
     " & u_base.u_spectrum.alarm_mask_used[u_base.u_spectrum.out_phase]"),
    ("logic", "alarm_clear", "u_base.u_spectrum.alarm_clear"),
    ("logic", "mask_taken", "|u_base.u_spectrum.alarm_mask_used"),
    ("logic", "status_read",
     f"u_base.u_control.register_read & u_base.u_control.rsp_valid"
     f" & (u_base.u_control.address == 16'h{STATUS_ADDRESS:04X})"),
    ("logic [32:0]", "base_response", "u_base.u_control.rsp_data"),
    ("logic [32:0]", "new_response", "u_new.u_control.rsp_data"),
]


def load_design(path):
    return json.loads(pathlib.Path(path).read_text())


def run_name(plusargs):
    return plusargs.replace("+", "").replace("=", "-").replace(" ", ",")


def prefix_of(version):
    return "v" + version.replace(".", "") + "_"


def release_files(design_path, root):
    # Name the release's files relative to the folder of its patched copy
    root = pathlib.PurePosixPath(root)
    names = []
    for name in load_design(design_path)["files"]:
        path = pathlib.PurePosixPath(name)
        if root not in path.parents:
            sys.exit(f"release-compare: {name} of {design_path} is not under {root}")
        names.append(str(path.relative_to(root)))
    return names


def files(arguments):
    print(" ".join(release_files(arguments.design, arguments.root)))


def module_texts(root, names):
    # Map every module to the text of its file
    texts = {}
    for name in names:
        text = (pathlib.Path(root) / name).read_text()
        for module in MODULE_LINE.findall(text):
            texts[module] = text
    return texts


def changed(arguments):
    # Name the modules whose text differs, and fail on one that no proof covers
    base = module_texts(".", load_design("design.json")["files"])
    new = module_texts(arguments.root, release_files(arguments.design, arguments.root))
    differing = [module for module in new if module in base and base[module] != new[module]]
    added = [module for module in new if module not in base]
    gone = [module for module in base if module not in new]
    print(f"release-compare: release {arguments.version} differs from release {arguments.base_version} in "
          f"{', '.join(differing) or 'no module'}")
    if added or gone:
        sys.exit(f"release-compare: modules added ({', '.join(added) or 'none'}) or gone ({', '.join(gone) or 'none'}), "
                 f"which no proof unit by unit can pair")
    missing = [module for module in differing if module not in arguments.units]
    if missing:
        sys.exit(f"release-compare: {', '.join(missing)} differs but is not among the units proved "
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

    # Release 1.4 drives the ports, so the bench judges it as well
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
    status_bit = data_low + STATUS_BIT
    lines += [f"  wire [{total - 1}:0] new_outputs = {{{', '.join(name for _, name in outputs)}}};",
              f"  wire [{total - 1}:0] base_outputs = {{{', '.join(f'base_{name}' for _, name in outputs)}}};",
              f"  localparam logic [{total - 1}:0] STATUS_BIT_ONLY = {total}'h{1 << status_bit:x};", ""]

    lines.append(f"  // Probes of release {base_version}, and the response word of release {version}'s control")
    lines += [f"  wire {kind.replace('logic', '').strip() + ' ' if '[' in kind else ''}probe_{name} = {expression};"
              for kind, name, expression in PROBES]
    lines.append("")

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

    probe_names = ", ".join(f"probe_{name}" for _, name, _ in PROBES)
    lines += ["  // Sample both designs just before each rising edge",
              "  clocking core_sample @(posedge clk);",
              f"    input new_outputs, base_outputs, response_open, response_address, {probe_names};",
              "  endclocking",
              "  clocking cfg_sample @(posedge cfg_clk);",
              "    input new_outputs, base_outputs, response_open, response_address, response_left, cfg_out_ready;",
              "  endclocking", ""]

    lines += ["  int core_cycles = 0;",
              "  int cfg_cycles = 0;",
              "  int mismatches = 0;",
              "  int status_bit_words = 0;",
              "  int status_bit_cycles = 0;",
              "  int status_reads = 0;",
              "  int status_reads_set = 0;",
              "  bit masked_over = 1'b0;",
              "  bit mask_taken = 1'b0;",
              "  bit masked_seen = 1'b0;",
              "  bit reset_seen = 1'b0;", ""]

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

    lines += ["  // Compare every output, and let STATUS bit 6 differ in a data word read from STATUS alone",
              f"  function automatic void compare(string clock_name, logic [{total - 1}:0] new_value,",
              f"                                  logic [{total - 1}:0] base_value, bit open, logic [15:0] address,",
              "                                  bit transfer);",
              f"    logic [{total - 1}:0] differ;",
              "    string word;",
              "    if (new_value === base_value) return;",
              f"    for (int i = 0; i < {total}; i++) differ[i] = new_value[i] !== base_value[i];",
              "    word = word_kind(base_value, open, address);",
              f"    if (differ == STATUS_BIT_ONLY && base_value[{valid_bit}] === 1'b1 && base_value[{first_bit}] === 1'b0 && open",
              f"        && address == 16'h{STATUS_ADDRESS:04X} && new_value[{status_bit}] === 1'b1) begin",
              "      if (mask_taken && masked_seen) begin",
              "        status_bit_cycles++;",
              "        if (transfer) status_bit_words++;",
              "        return;",
              "      end",
              "      if (report_mismatch()) begin",
              "        $error(\"release compare: %s edge at %0.3f ns, STATUS bit 6 reads 1 in %s while %s\", clock_name,",
              "               $realtime, word, mask_taken ? \"no masked phase has been over the threshold since rst_n\"",
              "                                           : \"every transform since rst_n has taken a mask of 0\");",
              "      end",
              "      return;",
              "    end",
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

    lines += ["  // Judge a STATUS read where control answers it, against the flag as release 1.4 defines it",
              "  function automatic void check_status_read(logic [32:0] new_word, logic [32:0] base_word, bit expected);",
              "    logic [32:0] wanted;",
              "    status_reads++;",
              "    status_reads_set += expected;",
              "    wanted = base_word;",
              f"    wanted[{STATUS_BIT}] = expected;",
              f"    if (base_word[{STATUS_BIT}] === 1'b0 && new_word === wanted) return;",
              "    if (report_mismatch()) begin",
              f"      $error(\"release compare: STATUS read at %0.3f ns, release {version} answers %h, release {base_version} %h, STATUS bit 6 as defined is %b\",",
              "             $realtime, new_word, base_word, expected);",
              "    end",
              "  endfunction", ""]

    lines += ["  always @(core_sample) begin",
              "    if (armed) begin",
              "      core_cycles++;",
              "      compare(\"clk\", core_sample.new_outputs, core_sample.base_outputs, core_sample.response_open,",
              "              core_sample.response_address, 1'b0);",
              "      if (core_sample.probe_status_read === 1'b1)",
              "        check_status_read(core_sample.probe_new_response, core_sample.probe_base_response, masked_over);",
              "    end",
              "",
              "    // Step the flag and the grounds for a difference, which a release of rst_n starts again",
              "    if (core_sample.probe_core_rst_n !== 1'b1) begin",
              "      masked_over = 1'b0;",
              "      reset_seen = 1'b1;",
              "    end else begin",
              "      if (reset_seen) begin",
              "        mask_taken = 1'b0;",
              "        masked_seen = 1'b0;",
              "        reset_seen = 1'b0;",
              "      end",
              "      masked_over = core_sample.probe_masked_compare === 1'b1",
              "                    || (masked_over && core_sample.probe_alarm_clear !== 1'b1);",
              "      mask_taken |= core_sample.probe_mask_taken === 1'b1;",
              "      masked_seen |= core_sample.probe_masked_compare === 1'b1;",
              "    end",
              "  end", ""]

    lines += ["  always @(cfg_sample) begin",
              "    bit transfer;",
              f"    logic [{total - 1}:0] base_value;",
              "    base_value = cfg_sample.base_outputs;",
              f"    transfer = base_value[{valid_bit}] === 1'b1 && cfg_sample.cfg_out_ready === 1'b1;",
              "    if (armed) begin",
              "      cfg_cycles++;",
              "      compare(\"cfg_clk\", cfg_sample.new_outputs, base_value, cfg_sample.response_open,",
              "              cfg_sample.response_address, transfer);",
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
              "    $display(\"RELEASE COMPARE DIFFERENCES: STATUS bit 6 in %0d response words over %0d sampled edges, %0d STATUS reads with bit 6 set in %0d\",",
              "             status_bit_words, status_bit_cycles, status_reads, status_reads_set);",
              "    if (mismatches != 0) $error(\"release compare: %0d mismatching cycles\", mismatches);",
              "  end", "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def wrapper(arguments):
    base = load_design("design.json")
    top = base["top"]
    new_files = release_files(arguments.design, arguments.root)
    parameters, ports = top_interface(pathlib.Path(arguments.new_root) / f"rtl/{top}.sv", top)
    base_parameters, base_ports = top_interface(pathlib.Path(f"rtl/{top}.sv"), top)

    # Refuse a change of ports or parameters, which no cycle comparison can judge
    if ports != base_ports:
        sys.exit(f"release-compare: the ports of {top} differ between release {arguments.version} and "
                 f"{arguments.base_version}")
    if [name for _, name, _ in parameters] != [name for _, name, _ in base_parameters]:
        sys.exit(f"release-compare: the parameters of {top} differ between release {arguments.version} and "
                 f"{arguments.base_version}")

    out = pathlib.Path(arguments.out)
    new_prefix, base_prefix = prefix_of(arguments.version), prefix_of(arguments.base_version)
    new_written = rename_copy(arguments.new_root, new_files, new_prefix, out / new_prefix.rstrip("_"),
                              f"{arguments.note}release {arguments.version} ")
    base_written = rename_copy(".", base["files"], base_prefix, out / base_prefix.rstrip("_"),
                               f"release {arguments.base_version} ")
    wrapper_path = out / f"{top}_compare.sv"
    wrapper_path.write_text(wrapper_text(top, parameters, ports, arguments.version, arguments.base_version))

    # List the models, both designs, the wrapper and the locked bench
    file_list = ["+define+FUNCTIONAL", *arguments.models, *new_written, *base_written, str(wrapper_path),
                 *base["bench"]["files"]]
    (out / "files.f").write_text("\n".join(file_list) + "\n")
    outputs = sum(1 for direction, _, _ in ports if direction == "output")
    print(f"release-compare: wrapper {wrapper_path} runs {arguments.note}release {arguments.version} beside release "
          f"{arguments.base_version} and compares {outputs} outputs")


def broken(arguments):
    # Copy release 1.4's RTL with one text replaced
    out = pathlib.Path(arguments.out)
    for name in arguments.files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((pathlib.Path(arguments.root) / name).read_text())
    changed_file = out / arguments.file
    text = changed_file.read_text()
    if text.count(arguments.find) != 1:
        sys.exit(f"release-compare: '{arguments.find}' is not found exactly once in {changed_file}")
    changed_file.write_text(text.replace(arguments.find, arguments.replace))
    print(f"release-compare: {changed_file} has '{arguments.replace}' in place of '{arguments.find}'")


def unit_wrapper(arguments):
    # Copy release 1.3's module renamed, with the inputs that release 1.4 added left open
    unit = arguments.unit
    base_version = arguments.base_version
    _, new_ports = top_interface(pathlib.Path(arguments.new_root) / f"rtl/{unit}.sv", unit)
    base_file = pathlib.Path(f"rtl/{unit}.sv")
    _, base_ports = top_interface(base_file, unit)
    base_by_name = {name: (direction, width.replace(" ", "")) for direction, width, name in base_ports}
    new_names = {name for _, _, name in new_ports}
    for name in base_by_name:
        if name not in new_names:
            sys.exit(f"release-compare: port {name} of release {base_version}'s {unit} is gone")
    open_inputs = []
    for direction, width, name in new_ports:
        if name in arguments.cut:
            continue
        if name not in base_by_name:
            if direction != "input":
                sys.exit(f"release-compare: the new output {name} of {unit} has no twin in release {base_version} "
                         f"and is not cut")
            open_inputs.append((width, name))
        elif base_by_name[name] != (direction, width.replace(" ", "")):
            sys.exit(f"release-compare: port {name} of {unit} changed its direction or width")

    # Keep every inner name, so that registers and macros pair with release 1.4's by name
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
    print(f"release-compare: {out} is release {base_version}'s {unit} with {len(new_ports) - len(arguments.cut)} "
          f"ports{note}")


def find_register(body, register, netlist):
    # Find the one cell of a register, named after it as synthesis keeps it
    wanted = re.compile(r"^%s(\$|_reg\b)" % re.escape(register))
    found = [match for match in INSTANCE.finditer(body) if wanted.match(match.group(2).lstrip("\\"))]
    if len(found) != 1:
        sys.exit(f"release-compare: {len(found)} cells of the register {register} in {netlist}, not one")
    return found[0]


def cut(arguments):
    # Copy a netlist with outputs turned into wires and registers held at their reset value
    text = pathlib.Path(arguments.netlist).read_text()
    header_end = text.index(";") + 1
    header, body = text[:header_end], text[header_end:]
    for port in arguments.port:
        header, count = re.subn(r"\b%s\b\s*,\s*|,\s*\b%s\b(?=\s*\))" % (port, port), "", header)
        body, declared = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, body,
                                 count=1, flags=re.M)
        if count != 1 or declared != 1:
            sys.exit(f"release-compare: the output {port} is not in {arguments.netlist}")
        print(f"release-compare: output {port} cut from the netlist")

    # Move each register's outputs to open wires, and drive its old nets from tie cells
    ties, wires = [], []
    for register in arguments.register:
        match = find_register(body, register, arguments.netlist)
        connections = match.group(3)
        driven = 0
        for pin, tie_cell, tie_pin in (("Q", "sg13g2_tielo", "L_LO"), ("Q_N", "sg13g2_tiehi", "L_HI")):
            pin_match = re.search(r"\.%s\((.*?)\)" % pin, connections)
            if not pin_match or not pin_match.group(1).strip():
                continue
            net = pin_match.group(1).strip()
            open_wire = f"release_cut_{len(wires)}"
            wires.append(open_wire)
            connections = connections[:pin_match.start()] + f".{pin}({open_wire})" + connections[pin_match.end():]
            ties.append(f"  {tie_cell} release_cut_tie_{len(ties)} (.{tie_pin}({net} ));\n")
            print(f"release-compare: {pin} of {match.group(2)} held at {1 if pin == 'Q_N' else 0} on net {net}")
            driven += 1
        if not driven:
            sys.exit(f"release-compare: the register {register} drives no net in {arguments.netlist}")
        body = body[:match.start(3)] + connections + body[match.end(3):]
    declarations = "".join(f"  wire {name};\n" for name in wires)
    body = "\n" + declarations + body.lstrip("\n")
    end = body.rindex("endmodule")
    body = body[:end] + "".join(ties) + body[end:]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// Generated by {GENERATOR} from {arguments.netlist}\n" + header + body)


def pin_directions(liberty_files):
    # Read the direction of every pin and bus of every cell
    directions, cell, pin = {}, None, None
    for path in liberty_files:
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            cell_match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            pin_match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if cell_match:
                cell, pin = cell_match.group(1), None
                directions[cell] = {}
            elif pin_match and cell:
                pin = pin_match.group(2)
            elif direction and cell and pin and "[" not in pin:
                directions[cell].setdefault(pin, direction.group(1))
    return directions


def connection_nets(expression, vectors):
    # Name every net of a connection, one bit each
    nets = []
    for token in re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+", expression):
        if token.startswith("\\"):
            nets.append(token[1:])
        elif "'" in token or token.isdigit():
            continue
        elif token in vectors:
            low, high = vectors[token]
            nets += [f"{token}[{bit}]" for bit in range(low, high + 1)]
        else:
            nets.append(token)
    return nets


def fanout(arguments):
    # Follow a register's or an input's nets through every cell, registers and macros included, to the outputs
    text = pathlib.Path(arguments.netlist).read_text()
    directions = pin_directions(arguments.lib)
    vectors, outputs = {}, set()
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        name = name.lstrip("\\")
        if msb:
            vectors[name] = (min(int(msb), int(lsb)), max(int(msb), int(lsb)))
        if kind == "output":
            outputs.update([f"{name}[{bit}]" for bit in range(vectors[name][0], vectors[name][1] + 1)] if msb else [name])
    header_end = text.index(";") + 1
    body = text[header_end:]

    # Map each net to the cells that read it
    readers, driven = {}, {}
    cells = 0
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in directions:
            sys.exit(f"release-compare: no Liberty cell {cell} for {name}")
        cells += 1
        outs = []
        ins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            kind = directions[cell].get(pin)
            if kind is None:
                sys.exit(f"release-compare: pin {pin} of {cell} has no direction in the Liberty files")
            (outs if kind == "output" else ins).extend(connection_nets(expression, vectors))
        driven[name] = outs
        for net in ins:
            readers.setdefault(net, []).append(name)

    # Start from the register's outputs or the input's bits
    if arguments.register:
        start = find_register(body, arguments.register, arguments.netlist)
        start_nets = driven[start.group(2)]
        origin = f"register {start.group(2)}"
    else:
        name = arguments.input
        start_nets = [f"{name}[{bit}]" for bit in range(vectors[name][0], vectors[name][1] + 1)] \
            if name in vectors else [name]
        origin = f"input {name}"
    reached, frontier, cells_reached = set(start_nets), list(start_nets), set()
    while frontier:
        net = frontier.pop()
        for cell in readers.get(net, []):
            if cell in cells_reached:
                continue
            cells_reached.add(cell)
            for output in driven[cell]:
                if output not in reached:
                    reached.add(output)
                    frontier.append(output)
    outputs_reached = sorted(reached & outputs)
    expected = sorted(arguments.expect)
    print(f"release-compare: the {origin} reaches {len(cells_reached)} of {cells} cells and the outputs "
          f"{' '.join(outputs_reached) or 'none'}")
    if outputs_reached != expected:
        print(f"release-compare: the outputs reached differ from {' '.join(expected)}")
        sys.exit(1)


def unit_summary(arguments):
    # Judge every unit from its steps: a difference, an undecided proof or a step that did not run fails
    verdicts = {"proved": [], "not equal": [], "undecided": [], "failed to run": []}
    version, base_version = arguments.version, arguments.base_version
    proofs = ("rtl", "base", "fanout")
    steps_judged = ("synthesis", "cut") + proofs
    line = "%-14s %-13s %-15s %-18s %-18s %-13s"
    print(line % ("unit", "synthesis", "vs its RTL", f"cut vs {base_version}", "flag fanout", "verdict"))
    for unit in arguments.units:
        status_file = pathlib.Path(arguments.dir) / f"{unit}.status"
        steps = {}
        if status_file.exists():
            for entry in status_file.read_text().splitlines():
                fields = entry.split()
                if len(fields) != 3 or not all(field.isdigit() for field in fields[1:]):
                    sys.exit(f"release-compare: cannot read the line '{entry}' of {status_file}")
                steps[fields[0]] = (int(fields[1]), int(fields[2]))
        statuses = {step: steps.get(step, (None, 0))[0] for step in steps_judged}
        if any(statuses[step] == 1 for step in proofs):
            verdict = "not equal"
        elif any(statuses[step] != 0 for step in ("synthesis", "cut")) \
                or any(statuses[step] not in (0, 2) for step in proofs):
            verdict = "failed to run"
        elif any(statuses[step] == 2 for step in proofs):
            verdict = "undecided"
        else:
            verdict = "proved"
        verdicts[verdict].append(unit)
        cells = []
        for step in ("synthesis", "rtl", "base", "fanout"):
            status, seconds = steps.get(step, (None, 0))
            cells.append("-" if status is None else f"exit {status}, {seconds} s")
        print(line % (unit, *cells, verdict))
    failed = verdicts["not equal"] + verdicts["failed to run"] + verdicts["undecided"]
    proved = len(verdicts["proved"])
    if failed:
        print(f"RELEASE UNITS FAIL: "
              + ", ".join(f"{kind} {' '.join(units)}" for kind, units in verdicts.items() if units and kind != "proved")
              + f", {proved} of {len(arguments.units)} proved equal to release {base_version}")
        sys.exit(1)
    print(f"RELEASE UNITS PROVED: {proved} of {len(arguments.units)} units of release {version} equal to release "
          f"{base_version} with the flag cut, and the flag reaches no output but the response's bit 6")


def runs(arguments):
    print(" ".join(run_name(plusargs) for plusargs in load_design("design.json")["bench"]["plusargs"]))


def plusargs(arguments):
    for entry in load_design("design.json")["bench"]["plusargs"]:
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
        differences = DIFFERENCE_LINE.findall(text)
        result = RESULT_LINE.findall(text)
        seconds = SECONDS_LINE.findall(text)
        bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text else "FAIL"
        if not compared or not differences or not result:
            rows.append((name, bench, seconds[-1] if seconds else "-", "-", "-", "-", "-", "-", "FAIL (no summary)"))
            failed += 1
            continue
        verdict, core_cycles, cfg_cycles, mismatches = compared[-1]
        words, _, reads, reads_set = differences[-1]
        named = f"STATUS bit 6 in {words} response word{'s' if int(words) > 1 else ''}" if int(words) else "none"
        good = (verdict == "PASS" and bench == "PASS" and result[-1] == "0" and int(mismatches) == 0
                and int(core_cycles) > 0 and int(cfg_cycles) > 0)
        failed += not good
        rows.append((name, bench, seconds[-1] if seconds else "-", core_cycles, cfg_cycles, mismatches,
                     f"{reads_set} of {reads} reads", named, "pass" if good else "FAIL"))
    line = "%-16s %-6s %8s %11s %14s %11s %15s  %-38s %s"
    print(line % ("run", "bench", "seconds", "clk cycles", "cfg_clk cycles", "mismatches", "STATUS bit 6",
                  "differences named", "result"))
    for row in rows:
        print(line % row)
    print(f"RELEASE COMPARE {'FAIL' if failed else 'PASS'}: {len(rows) - failed} of {len(rows)} runs of release "
          f"{arguments.version} equal to release {arguments.base_version} but for the differences named")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("files")
    command.add_argument("--design", required=True)
    command.add_argument("--root", required=True)
    command.set_defaults(action=files)
    command = commands.add_parser("changed")
    command.add_argument("--design", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.add_argument("units", nargs="+")
    command.set_defaults(action=changed)
    command = commands.add_parser("wrapper")
    command.add_argument("--design", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--new-root", required=True)
    command.add_argument("--note", default="")
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("models", nargs="*")
    command.set_defaults(action=wrapper)
    command = commands.add_parser("broken")
    command.add_argument("out")
    command.add_argument("file")
    command.add_argument("find")
    command.add_argument("replace")
    command.add_argument("--root", required=True)
    command.add_argument("--files", nargs="+", required=True)
    command.set_defaults(action=broken)
    command = commands.add_parser("unit-wrapper")
    command.add_argument("unit")
    command.add_argument("--new-root", required=True)
    command.add_argument("--cut", nargs="*", default=[])
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=unit_wrapper)
    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--port", nargs="*", default=[])
    command.add_argument("--register", nargs="*", default=[])
    command.set_defaults(action=cut)
    command = commands.add_parser("fanout")
    command.add_argument("netlist")
    command.add_argument("--lib", nargs="+", required=True)
    command.add_argument("--register")
    command.add_argument("--input")
    command.add_argument("--expect", nargs="*", default=[])
    command.set_defaults(action=fanout)
    command = commands.add_parser("unit-summary")
    command.add_argument("dir")
    command.add_argument("units", nargs="+")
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
    command.add_argument("runs", nargs="+")
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.set_defaults(action=summary)
    arguments = parser.parse_args()
    try:
        arguments.action(arguments)
    except SystemExit as stop:
        # A fanout that cannot be followed ends in 3, apart from a fanout that differs
        if arguments.command == "fanout" and isinstance(stop.code, str):
            print(stop.code)
            sys.exit(3)
        raise

#!/usr/bin/env python3
# Release comparison
import argparse
import difflib
import hashlib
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
ALLOWED_LINE = re.compile(r"^RELEASE COMPARE ALLOWED (.+?): (\d+) words read, (\d+) set in release \S+, (\d+) words differ, "
                          r"(\d+) edges differ$", re.M)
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
    added = [name for name in names if name not in base_names]
    gone = [name for name in base_names if name not in names]
    if gone or [name for name in names if name in base_names] != base_names:
        sys.exit(f"release-compare: the file lists differ (added {', '.join(added) or 'none'}, gone "
                 f"{', '.join(gone) or 'none'}{', same files in another order' if not added and not gone else ''}), "
                 f"so no proof unit by unit can pair the modules")

    # Allow a file that is new in the release and holds only new modules
    base_modules_all = {module for name in base_names
                        for module in MODULE_LINE.findall((pathlib.Path(arguments.base) / name).read_text())}
    new_modules = []
    for name in added:
        modules = MODULE_LINE.findall((pathlib.Path(arguments.new) / name).read_text())
        old_modules = [module for module in modules if module in base_modules_all]
        if not modules or old_modules:
            sys.exit(f"release-compare: {name} is new in release {version} and holds "
                     f"{' '.join(old_modules) + ' of release ' + base_version if old_modules else 'no module'}, "
                     f"so no proof unit by unit can pair the modules")
        new_modules += modules

    differing = []
    for name in names:
        if name in added:
            modules = MODULE_LINE.findall((pathlib.Path(arguments.new) / name).read_text())
            print(f"  {name:28s} {' '.join(modules):18s} new in release {version}")
            continue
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
        digest = hashlib.sha256(text.encode()).hexdigest()[:12]
        print(f"  {name:28s} {' '.join(modules):18s} differs, {len(diff)} lines changed, text {digest}")
        differing += modules

    # Name any difference of this checkout's testbench, which is not judged, since the base release's runs both
    base_bench = load_design(pathlib.Path(arguments.base) / arguments.base_design)["bench"]["files"]
    for name in load_design("design.json")["bench"]["files"]:
        base_file = pathlib.Path(arguments.base) / name
        state = "same" if base_file.exists() and base_file.read_text() == pathlib.Path(name).read_text() else "differs"
        print(f"  {name:28s} {'testbench':18s} {state}, not judged")
    print(f"release-compare: the testbench of release {base_version} ({' '.join(base_bench)}) runs both designs")

    # Prove a module that cannot be proved alone inside the unit that holds it, and a new module inside the top
    units = []
    for module in differing + new_modules:
        unit = inside.get(module, top if module in new_modules else module)
        if module in new_modules:
            print(f"release-compare: {module} is new in release {version} and is proved as part of {unit}")
            if unit not in units:
                units.append(unit)
            continue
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


def allowed_reads(entries, set_entries=()):
    # Read NAME:ADDRESS or NAME:ADDRESS:BIT, a register whose read data may differ, whole or in one bit
    reads = []
    for entry in entries:
        fields = entry.split(":")
        if len(fields) not in (2, 3) or not all(re.fullmatch(r"[0-9a-fA-F]{1,4}", field) for field in fields[1:2]):
            sys.exit(f"release-compare: cannot read the allowed read '{entry}', NAME:ADDRESS[:BIT]")
        bit = int(fields[2]) if len(fields) == 3 else None
        label = fields[0] + (f" bit {bit}" if bit is not None else "")
        reads.append((label, int(fields[1], 16), bit, None))

    # Read NAME:ADDRESS:BIT:CLEAR_BIT, a bit that may read 1 where the base release reads it 0 with CLEAR_BIT at 0
    for entry in set_entries:
        fields = entry.split(":")
        if (len(fields) != 4 or not re.fullmatch(r"[0-9a-fA-F]{1,4}", fields[1])
                or not all(re.fullmatch(r"[0-9]|[12][0-9]|3[01]", field) for field in fields[2:]) or fields[2] == fields[3]):
            sys.exit(f"release-compare: cannot read the allowed bit '{entry}', NAME:ADDRESS:BIT:CLEAR_BIT with two "
                     f"different bits of 0 to 31")
        reads.append((f"{fields[0]} bit {int(fields[2])}", int(fields[1], 16), int(fields[2]), int(fields[3])))
    labels = [label for label, _, _, _ in reads]
    if len(set(labels)) != len(labels):
        sys.exit(f"release-compare: an allowed read is given twice ({', '.join(labels)})")
    return reads


def allowance_text(allowed, base_version):
    # Word the allowed differences for the reports
    whole = [label for label, _, _, clear_bit in allowed if clear_bit is None]
    parts = [f"the read data of {word_list(whole)} allowed to differ"] if whole else []
    parts += [f"{label} allowed to read 1 where release {base_version} reads it 0 with bit {clear_bit} at 0 and every "
              f"other bit equal" for label, _, _, clear_bit in allowed if clear_bit is not None]
    return ", ".join(parts)


def port_bit_names(width, name):
    # Name each bit of a port, which the equivalence tool holds one by one
    bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", re.sub(r"^signed\b\s*", "", width))
    if not width:
        return [name]
    if not bounds:
        sys.exit(f"release-compare: cannot read the width {width} of {name}")
    high, low = int(bounds.group(1)), int(bounds.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def wrapper_text(top, parameters, ports, version, base_version, allowed):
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

    # Reads of registers new in the release, whose difference is named and counted, not judged
    count = max(len(allowed), 1)
    lines += [f"  int allowed_words [{count}] = '{{default: 0}};",
              f"  int allowed_set [{count}] = '{{default: 0}};",
              f"  int allowed_differ [{count}] = '{{default: 0}};",
              f"  int allowed_edges [{count}] = '{{default: 0}};", ""]

    def allowed_mask(bit):
        return f"{total}'({'32' + chr(39) + 'hFFFFFFFF' if bit is None else '1'}) << {data_low + (bit or 0)}"

    lines += ["  // Mark every output bit that differs in four states",
              f"  function automatic logic [{total - 1}:0] difference(logic [{total - 1}:0] new_value, "
              f"logic [{total - 1}:0] base_value);",
              f"    logic [{total - 1}:0] differ;",
              f"    for (int i = 0; i < {total}; i++) differ[i] = new_value[i] !== base_value[i];",
              "    return differ;",
              "  endfunction", ""]

    # A bit with a clear bit may only read 1 where the base release reads 0, with every other output bit equal
    lines += ["  // Find the allowed read that covers a difference of the read data, or -1",
              f"  function automatic int allowed_read(logic [{total - 1}:0] differ, logic [{total - 1}:0] new_value,",
              f"                                      logic [{total - 1}:0] value, bit open, logic [15:0] address);",
              f"    if (value[{valid_bit}] !== 1'b1 || value[{first_bit}] === 1'b1 || !open) return -1;"]
    for index, (label, address, bit, clear_bit) in enumerate(allowed):
        if clear_bit is None:
            lines.append(f"    if (address == 16'h{address:04X} && (differ & ~({allowed_mask(bit)})) == 0) return {index};")
        else:
            lines += [f"    if (address == 16'h{address:04X} && differ == ({allowed_mask(bit)})"
                      f" && new_value[{data_low + bit}] === 1'b1",
                      f"        && value[{data_low + bit}] === 1'b0 && value[{data_low + clear_bit}] === 1'b0) return {index};"]
    lines += ["    return -1;", "  endfunction", ""]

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
              "    int allowed;",
              "    if (new_value === base_value) return;",
              "    differ = difference(new_value, base_value);",
              "    word = word_kind(base_value, open, address);",
              "    allowed = allowed_read(differ, new_value, base_value, open, address);",
              "    if (allowed >= 0) begin",
              "      allowed_edges[allowed]++;",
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
              "      end"]
    for index, (label, address, bit, clear_bit) in enumerate(allowed):
        lines += [f"      if (transfer && base_value[{first_bit}] !== 1'b1 && cfg_sample.response_open"
                  f" && cfg_sample.response_address == 16'h{address:04X}) begin",
                  f"        allowed_words[{index}]++;",
                  f"        if ((cfg_sample.new_outputs & ({allowed_mask(bit)})) != 0) allowed_set[{index}]++;",
                  f"        if (cfg_sample.new_outputs !== base_value && allowed_read(difference(cfg_sample.new_outputs, "
                  f"base_value),",
                  f"            cfg_sample.new_outputs, base_value, 1'b1, 16'h{address:04X}) == {index}) allowed_differ[{index}]++;",
                  "      end"]
    lines += ["    end",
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
              "    $display(\"RELEASE COMPARE STATUS WORDS: %0d read, %0d with bit 6 set\", status_words, status_words_set);"]
    for index, (label, address, bit, clear_bit) in enumerate(allowed):
        lines.append(f"    $display(\"RELEASE COMPARE ALLOWED {label}: %0d words read, %0d set in release {version}, "
                     f"%0d words differ, %0d edges differ\", allowed_words[{index}], allowed_set[{index}], "
                     f"allowed_differ[{index}], allowed_edges[{index}]);")
    lines += ["    if (mismatches != 0) $error(\"release compare: %0d mismatching edges\", mismatches);",
              "  end", "",
              "endmodule"]
    return "\n".join(lines) + "\n"


def wrapper(arguments):
    base_bench = load_design(pathlib.Path(arguments.base) / arguments.base_design)["bench"]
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
    allowed = allowed_reads(arguments.allow_read, arguments.allow_set)
    wrapper_path.write_text(wrapper_text(top, parameters, ports, arguments.version, arguments.base_version, allowed))

    # List the models, both designs, the wrapper and the base release's testbench
    file_list = ["+define+FUNCTIONAL", *arguments.models, *new_written, *base_written, str(wrapper_path),
                 *(str(pathlib.Path(arguments.base) / name) for name in base_bench["files"])]
    (out / "files.f").write_text("\n".join(file_list) + "\n")
    outputs = sum(1 for direction, _, _ in ports if direction == "output")
    print(f"release-compare: wrapper {wrapper_path} runs {arguments.note}release {arguments.version} beside release "
          f"{arguments.base_version} under release {arguments.base_version}'s testbench and compares {outputs} outputs"
          + (f", {allowance_text(allowed, arguments.base_version)}" if allowed else ""))


def broken(arguments):
    # Copy the RTL with texts replaced, each found exactly once in all of it
    out, root = pathlib.Path(arguments.out), pathlib.Path(arguments.root)
    for name in arguments.files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text((root / name).read_text())
    for name, find, replace in arguments.edit:
        changed_file = out / name
        text = changed_file.read_text()
        found = sum((root / other).read_text().count(find) for other in arguments.files)
        if text.count(find) != 1 or found != 1:
            sys.exit(f"release-compare: '{find}' is not found exactly once in the RTL, in {name} "
                     f"({found} times in all)")
        changed_file.write_text(text.replace(find, replace))
        print(f"release-compare: {changed_file} has '{replace}' in place of '{find}'")


def unit_wrapper(arguments):
    # Copy the base release's module renamed, with any input that the new release added left open
    # The added inputs are held at 0 in the proof, and the added outputs are left out of it.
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
    open_inputs, new_outputs = [], []
    for direction, width, name in new_ports:
        if name not in base_by_name:
            if direction == "input":
                open_inputs.append((width, name))
            else:
                new_outputs.append(name)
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
    pathlib.Path(arguments.held).write_text("".join(f"{bit}\n" for width, name in open_inputs
                                                    for bit in port_bit_names(width, name)))
    pathlib.Path(arguments.removed).write_text("".join(f"{name}\n" for name in new_outputs))
    print(f"release-compare: {out} is release {base_version}'s {unit} with its {len(base_ports)} ports")
    if open_inputs:
        print(f"release-compare: {unit} inputs new in release {arguments.version}, taken and left open by release "
              f"{base_version}'s copy and held at 0 in the proof: {' '.join(name for _, name in open_inputs)}")
    if new_outputs:
        print(f"release-compare: {unit} outputs new in release {arguments.version}, left out of the proof: "
              f"{' '.join(new_outputs)}")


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
    verdicts = {"proved": [], "not idle": [], "not equal": [], "undecided": [], "failed to run": []}
    notes = []
    proofs = ("idle", "rtl", "base")
    line = "%-16s %-15s %-13s %-15s %-18s %-13s"
    print(line % ("unit", "self-test idle", "synthesis", "vs its RTL", f"vs {base_version}", "verdict"))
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
        # Only a unit that holds the self-test's sequencer has the idle proof
        if statuses["idle"] is None:
            statuses["idle"] = 0
        else:
            notes.append(f"{unit}: the proof has two parts, that the self-test stays idle from reset in the unit's "
                         f"own RTL (self-test idle), and that a copy with the self-test held idle is equal to release "
                         f"{base_version} (vs {base_version})")
        if steps.get("entries", (0, 0))[0] != 0:
            verdict = "failed to run"
            notes.append(f"{unit}: no clocks, resets and parameters are given for it, so it was not proved")
        elif steps.get("wrapper", (0, 0))[0] != 0:
            verdict = "failed to run"
            notes.append(f"{unit}: release {base_version}'s module could not be paired with it, so it was not proved")
        elif steps.get("copy", (0, 0))[0] != 0:
            verdict = "failed to run"
            notes.append(f"{unit}: the copy with the self-test held idle could not be written, so it was not proved")
        elif statuses["idle"] == 1:
            verdict = "not idle"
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
        for step in ("idle", "synthesis", "rtl", "base"):
            status, seconds = steps.get(step, (None, 0))
            cells.append("-" if status is None else f"exit {status}, {seconds} s")
        print(line % (unit, *cells, verdict))
    for note in notes:
        print(note)

    def bench_note(subject):
        if arguments.bench and arguments.runs and arguments.periods:
            rows = bench_results(arguments.bench, arguments.runs, arguments.periods)
            passed = sum(row[-2] for row in rows)
            return (f"Only the bench runs side by side stand for {subject}: "
                    f"{passed} of {len(rows)} pass, {len(arguments.runs)} runs at {word_list(arguments.periods)} ns "
                    f"({arguments.bench}/summary.txt).")
        return "No bench run side by side was made with this proof."

    # Name every edit of the base release's text that the proofs read
    for name, find, replace in arguments.edit:
        print(f"The proofs read release {base_version} with {name} edited, '{replace}' in place of '{find}'.")

    # Name the request bits held in every word, which leave out more than the release's rule does
    narrowed = dict(entry.split("=", 1) for entry in arguments.narrowed)
    for unit in units:
        if unit in narrowed:
            print(f"{unit}: the proof holds {narrowed[unit]} at 0 in every word, since the checker holds an input for "
                  f"the whole proof and takes no assumption on a sequence. It leaves out every request word with that "
                  f"bit set, not only the COMMAND writes that start the self-test. {bench_note('those words')}")

    # Name the bench runs that stand for a proof that did not decide
    undecided = verdicts["undecided"]
    if undecided:
        print(f"Undecided within the proof's budget: {word_list(undecided)}. "
              f"{bench_note('it' if len(undecided) == 1 else 'them')}")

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
    print(" ".join(run_name(plusargs) for plusargs in load_design(arguments.design)["bench"]["plusargs"]))


def plusargs(arguments):
    for entry in load_design(arguments.design)["bench"]["plusargs"]:
        if run_name(entry) == arguments.name:
            print(entry)
            return
    sys.exit(f"release-compare: no bench run named {arguments.name}")


def bench_results(folder, runs, periods, allowed=()):
    # Read every run's log at every period; a missing or unread log is a failed run
    rows = []
    for name in runs:
        for period in periods:
            log = pathlib.Path(folder) / period / f"{name}.log"
            text = log.read_text(errors="replace") if log.exists() else ""
            compared = SUMMARY_LINE.findall(text)
            status_words = STATUS_LINE.findall(text)
            allowed_found = {label: counts for label, *counts in ALLOWED_LINE.findall(text)}
            result = RESULT_LINE.findall(text)
            seconds = SECONDS_LINE.findall(text)
            bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text else "FAIL"
            if not compared or not status_words or not result or any(label not in allowed_found for label in allowed):
                rows.append((name, period, bench, seconds[-1] if seconds else "-", "-", "-", "-", "-", "-",
                             "FAIL (no summary)", False, {}))
                continue
            verdict, core_cycles, cfg_cycles, mismatches = compared[-1]
            words, words_set = status_words[-1]
            counts = {label: tuple(int(count) for count in allowed_found[label]) for label in allowed}
            good = (verdict == "PASS" and bench == "PASS" and result[-1] == "0" and int(mismatches) == 0
                    and int(core_cycles) > 0 and int(cfg_cycles) > 0)
            reads = " ".join(f"{words_read}/{differ}/{edges}".rjust(len(label))
                             for label, (words_read, _, differ, edges) in counts.items())
            rows.append((name, period, bench, seconds[-1] if seconds else "-", core_cycles, cfg_cycles, mismatches,
                         f"{words} ({words_set})", reads or "-", "pass" if good else "FAIL", good, counts))
    return rows


def summary(arguments):
    # Judge every run at every period, and fail on one that is missing or unread
    allowances = allowed_reads(arguments.allow_read, arguments.allow_set)
    allowed = [label for label, _, _, _ in allowances]
    rows = bench_results(arguments.dir, arguments.runs, arguments.periods, allowed)
    failed = sum(not row[-2] for row in rows)
    line = "%-32s %7s %-6s %8s %11s %14s %11s %15s %" + str(max(len(" ".join(allowed)), 1)) + "s  %s"
    print(line % ("run", "period", "bench", "seconds", "clk cycles", "cfg_clk cycles", "mismatches", "STATUS (bit 6)",
                  " ".join(allowed) or "-", "result"))
    for row in rows:
        print(line % row[:-2])
    allowed_edges = sum(counts[3] for row in rows for counts in row[-1].values())
    if allowed:
        # Name the allowed differences: the reads of the new registers and the bits that may read 1 earlier
        print(f"Under {word_list(allowed)}: words read / words that differ from release {arguments.base_version} as "
              f"allowed / edges at which they differ.")
        for index, label in enumerate(allowed):
            words = sum(row[-1][label][0] for row in rows if row[-1])
            set_words = sum(row[-1][label][1] for row in rows if row[-1])
            differ = sum(row[-1][label][2] for row in rows if row[-1])
            edges = sum(row[-1][label][3] for row in rows if row[-1])
            print(f"RELEASE COMPARE ALLOWED {label}: {words} words read, {set_words} set in release {arguments.version}, "
                  f"{differ} words differ, {edges} edges differ from release {arguments.base_version}, over all runs")
    print(f"RELEASE COMPARE {'FAIL' if failed else 'PASS'}: {len(rows) - failed} of {len(rows)} runs of release "
          f"{arguments.version} ({len(arguments.runs)} runs at {word_list(arguments.periods)} ns) equal to release "
          f"{arguments.base_version} at every output in every cycle"
          + (f", {allowance_text(allowances, arguments.base_version)} (at {allowed_edges} edges)" if allowed else ""))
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
    command.add_argument("--allow-read", action="append", default=[], metavar="NAME:ADDRESS[:BIT]")
    command.add_argument("--allow-set", action="append", default=[], metavar="NAME:ADDRESS:BIT:CLEAR_BIT")
    command.add_argument("--out", required=True)
    command.add_argument("models", nargs="*")
    command.set_defaults(action=wrapper)
    command = commands.add_parser("unit-wrapper", parents=[sides])
    command.add_argument("unit")
    command.add_argument("--out", required=True)
    command.add_argument("--held", required=True)
    command.add_argument("--removed", required=True)
    command.set_defaults(action=unit_wrapper)
    command = commands.add_parser("broken")
    command.add_argument("out")
    command.add_argument("--root", default=".")
    command.add_argument("--files", nargs="+", required=True)
    command.add_argument("--edit", nargs=3, action="append", required=True, metavar=("FILE", "FIND", "REPLACE"))
    command.set_defaults(action=broken)
    command = commands.add_parser("unit-summary")
    command.add_argument("dir")
    command.add_argument("--only", nargs="+", default=[])
    command.add_argument("--bench", default="")
    command.add_argument("--runs", nargs="+", default=[])
    command.add_argument("--periods", nargs="+", default=[])
    command.add_argument("--narrowed", action="append", default=[], metavar="UNIT=INPUT")
    command.add_argument("--edit", nargs=3, action="append", default=[], metavar=("FILE", "FIND", "REPLACE"))
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.set_defaults(action=unit_summary)
    command = commands.add_parser("runs")
    command.add_argument("--design", default="design.json")
    command.set_defaults(action=runs)
    command = commands.add_parser("plusargs")
    command.add_argument("name")
    command.add_argument("--design", default="design.json")
    command.set_defaults(action=plusargs)
    command = commands.add_parser("summary")
    command.add_argument("dir")
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--periods", nargs="+", required=True)
    command.add_argument("--version", required=True)
    command.add_argument("--base-version", required=True)
    command.add_argument("--allow-read", action="append", default=[], metavar="NAME:ADDRESS[:BIT]")
    command.add_argument("--allow-set", action="append", default=[], metavar="NAME:ADDRESS:BIT:CLEAR_BIT")
    command.set_defaults(action=summary)
    arguments = parser.parse_args()
    arguments.action(arguments)

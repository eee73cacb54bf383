#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = ["register", "unit", "clock", "flops", "gate"]
MACRO_HEADER = ["instance", "cell", "clock", "gate"]


def read_table(path, header):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"power_monitor: cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        sys.exit(f"power_monitor: {path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"power_monitor: {path}:{number}: expected {len(header)} fields: {line}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"power_monitor: {path} lists nothing")
    return rows


def leaf(name):
    return re.sub(r"(\[\d+\])+$", "", name.rsplit(".", 1)[-1])


def main():
    parser = argparse.ArgumentParser(description="Write a monitor of register loads and SRAM enables for the top-level bench.")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--dut", default="aulrx_tb.dut")
    parser.add_argument("--beat", default="re_valid && {dut}.re_ready")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = read_table(args.registers, HEADER)
    macros = read_table(args.macros, MACRO_HEADER)
    try:
        source = "\n".join(Path(path).read_text() for path in args.rtl)
    except OSError as error:
        sys.exit(f"power_monitor: cannot read the RTL: {error}")
    declared = set(re.findall(r"\b[A-Za-z_]\w*\b", source))
    unknown = [row["register"] for row in registers if leaf(row["register"]) not in declared]
    if unknown:
        sys.exit(f"power_monitor: {len(unknown)} registers have no name in the RTL, first {', '.join(unknown[:5])}")
    clocks = sorted({row["clock"] for row in registers} | {row["clock"] for row in macros})

    dut = args.dut
    lines = ["module power_monitor;", ""]
    lines.append(f"  localparam int REGISTERS = {len(registers)};")
    lines.append(f"  localparam int MACROS = {len(macros)};")
    lines.append("")
    lines.append("  int unsigned loads [REGISTERS];")
    lines.append("  int unsigned loads_first [REGISTERS];")
    lines.append("  int unsigned loads_last [REGISTERS];")
    lines.append("  int unsigned run_loads [REGISTERS];")
    lines.append("  int unsigned enables [MACROS];")
    lines.append("  int unsigned writes [MACROS];")
    lines.append("  int unsigned enables_first [MACROS];")
    lines.append("  int unsigned writes_first [MACROS];")
    lines.append("  int unsigned enables_last [MACROS];")
    lines.append("  int unsigned writes_last [MACROS];")
    for clock in clocks:
        lines.append(f"  int unsigned cycles_{clock};")
        lines.append(f"  int unsigned cycles_{clock}_first;")
        lines.append(f"  int unsigned cycles_{clock}_last;")
        lines.append(f"  int unsigned run_cycles_{clock};")
    lines.append("  bit seen_beat;")
    lines.append("  realtime first_ns;")
    lines.append("  realtime last_ns;")
    lines.append("")

    # SAMPLED VALUES
    for index, row in enumerate(registers):
        path = f"{dut}.{row['register']}"
        lines.append(f"  logic [$bits({path})-1:0] current_{index};")
        lines.append(f"  logic [$bits({path})-1:0] previous_{index};")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    seen_beat = 1'b0;")
    lines.append("    foreach (loads[i]) begin")
    lines.append("      loads[i] = 0;")
    lines.append("      run_loads[i] = 0;")
    lines.append("    end")
    lines.append("    foreach (enables[i]) begin")
    lines.append("      enables[i] = 0;")
    lines.append("      writes[i] = 0;")
    lines.append("    end")
    for clock in clocks:
        lines.append(f"    cycles_{clock} = 0;")
        lines.append(f"    run_cycles_{clock} = 0;")
    lines.append("  end")
    lines.append("")

    # Counting starts once the core is out of reset. A value sampled at an
    # edge is the one held through the cycle before it, so a difference
    # between two samples is a load at the earlier edge.
    for clock in clocks:
        lines.append(f"  // {clock.upper().replace('_', ' ')} DOMAIN")
        lines.append(f"  always @(posedge {dut}.{clock}) begin")
        lines.append(f"    cycles_{clock} = cycles_{clock} + 1;")
        lines.append(f"    if ({dut}.{args.reset}) run_cycles_{clock} = run_cycles_{clock} + 1;")
        for index, row in enumerate(registers):
            if row["clock"] != clock:
                continue
            path = f"{dut}.{row['register']}"
            lines.append(f"    current_{index} = {{>>{{{path}}}}};")
            lines.append(f"    if (current_{index} !== previous_{index}) begin")
            lines.append(f"      loads[{index}] = loads[{index}] + 1;")
            lines.append(f"      if ({dut}.{args.reset}) run_loads[{index}] = run_loads[{index}] + 1;")
            lines.append("    end")
            lines.append(f"    previous_{index} = current_{index};")
        for index, row in enumerate(macros):
            if row["clock"] != clock:
                continue
            path = f"{dut}.{row['instance']}"
            lines.append(f"    if ({path}.ce_in === 1'b1) enables[{index}] = enables[{index}] + 1;")
            lines.append(f"    if ({path}.ce_in === 1'b1 && {path}.we_in === 1'b1) writes[{index}] = writes[{index}] + 1;")
        lines.append("  end")
        lines.append("")

    # MEASURED WINDOW
    beat = args.beat.format(dut=dut)
    window_clock = "clk" if "clk" in clocks else clocks[0]
    lines.append(f"  always @(posedge {dut}.{window_clock}) begin")
    lines.append(f"    if ({dut}.{beat}) begin")
    lines.append("      if (!seen_beat) begin")
    lines.append("        seen_beat = 1'b1;")
    lines.append("        first_ns = $realtime;")
    lines.append("        loads_first = loads;")
    lines.append("        enables_first = enables;")
    lines.append("        writes_first = writes;")
    for clock in clocks:
        lines.append(f"        cycles_{clock}_first = cycles_{clock};")
    lines.append("      end")
    lines.append("      last_ns = $realtime;")
    lines.append("      loads_last = loads;")
    lines.append("      enables_last = enables;")
    lines.append("      writes_last = writes;")
    for clock in clocks:
        lines.append(f"      cycles_{clock}_last = cycles_{clock};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # REPORT
    lines.append("  final begin")
    lines.append("    if (!seen_beat) begin")
    lines.append('      $display("POWER_WINDOW none");')
    lines.append("    end else begin")
    lines.append('      $display("POWER_WINDOW %0.3f %0.3f", first_ns, last_ns);')
    for index, row in enumerate(registers):
        clock = row["clock"]
        lines.append(f'      $display("POWER_LOADS {row["register"]} {clock} %0d %0d %0d %0d",')
        lines.append(f"               loads_last[{index}] - loads_first[{index}], cycles_{clock}_last - cycles_{clock}_first,")
        lines.append(f"               run_loads[{index}], run_cycles_{clock});")
    for index, row in enumerate(macros):
        clock = row["clock"]
        lines.append(f'      $display("POWER_ENABLES {row["instance"]} {clock} %0d %0d %0d",')
        lines.append(f"               enables_last[{index}] - enables_first[{index}], writes_last[{index}] - writes_first[{index}],")
        lines.append(f"               cycles_{clock}_last - cycles_{clock}_first);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"monitor of {len(registers)} registers and {len(macros)} macros written to {args.out}")


if __name__ == "__main__":
    main()

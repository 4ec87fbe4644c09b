#!/usr/bin/env python3
"""Reference of gatesyn with clock gates turned into the enables of their flip-flops."""
import re
import sys


def pins(block):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", block))


def plain_gate(text, prefix):
    gate = "\\" + prefix + ".u_icg "

    # Clock gate instance
    match = re.search(r"\n  ICGx1_ASAP7_75t_R " + re.escape(gate) + r" \((.*?)\n  \);", text, re.S)
    if not match:
        sys.exit(f"mutant_gate: no clock gate {gate.strip()}")
    gate_pins = pins(match.group(1))
    gated_clock = gate_pins["GCLK"]
    text = text[:match.start()] + text[match.end():]

    # Flip-flops behind it take the clock and an enable of ENA or SE
    enable = "\\" + prefix + ".load_enable "
    cell = re.compile(r"  \\\$dff  #\(\n    \.CLK_POLARITY\(1'h1\),\n    \.WIDTH\((\d+'d\d+)\)\n  \) (\S+) \(\n"
                      r"    \.CLK\(" + re.escape(gated_clock) + r"\),\n    \.D\(([^()]*)\),\n    \.Q\(([^()]*)\)\n  \);")
    count = 0

    def plain(found):
        nonlocal count
        count += 1
        width, name, data, output = found.groups()
        return (f"  \\$dffe  #(\n    .CLK_POLARITY(1'h1),\n    .EN_POLARITY(1'h1),\n    .WIDTH({width})\n"
                f"  ) {name} (\n    .CLK({gate_pins['CLK']}),\n    .EN({enable}),\n    .D({data}),\n    .Q({output})\n  );")

    text = cell.sub(plain, text)
    text = re.sub(r"\n  assign [^;]* = " + re.escape(gated_clock.strip()) + r"\s*;", "", text)
    readers = [line for line in text.splitlines() if gated_clock.strip() in line and not line.strip().startswith("wire")]
    if count == 0 or readers:
        sys.exit(f"mutant_gate: {count} flip-flops moved, other readers of the gated clock: {readers}")

    # Enable net, declared before its first use, and its OR cell
    first_wire = text.index("\n  wire ") + 1
    text = text[:first_wire] + f"  wire {enable};\n" + text[first_wire:]
    cells = (f"  \\$or  #(\n    .A_SIGNED(32'd0),\n    .A_WIDTH(32'd1),\n    .B_SIGNED(32'd0),\n"
             f"    .B_WIDTH(32'd1),\n    .Y_WIDTH(32'd1)\n  ) {enable[:-1]}_or  (\n"
             f"    .A({gate_pins['ENA']}),\n    .B({gate_pins['SE']}),\n    .Y({enable})\n  );\n")
    end = text.rindex("endmodule")
    print(f"mutant_gate: {prefix}: {count} flip-flops on {gate_pins['CLK'].strip()} with enable {gate_pins['ENA'].strip()} | {gate_pins['SE'].strip()}")
    return text[:end] + cells + text[end:]


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    for prefix in sys.argv[3:]:
        text = plain_gate(text, prefix)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()

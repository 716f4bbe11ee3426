#!/usr/bin/env python3
# ============================================================
# cell_models.py
# Run-time ASAP7 cell models for the netlist simulations
# ============================================================
"""Usage: cell_models.py KIT_VERILOG_DIR OUT_DIR [--open-cells]

--open-cells drops the celldefine marks and specify blocks, because the
simulator leaves cells with either out of its activity files.
"""

import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SOURCES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
CLOCK_GATE = re.compile(r"`celldefine\s*\nmodule (ICG\w+)_ASAP7_75t_R\b.*?endmodule\s*\n`endcelldefine\s*\n",
                        re.S)

# With +gate_start=closed every latch starts closed and opens only on an
# enable that is known to be 1. An unknown enable then stands for the
# power-up state that keeps the gate shut, so a register that the reset can
# reach only through an open gate stays unknown. With +gate_start=unknown the
# latch starts and follows unknown values as the kit's model does.
GATE_MODEL = """module {name}_ASAP7_75t_{flavour} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    closed_start;
  reg    latched;

  initial begin
    closed_start = $test$plusargs("gate_start=closed");
    latched      = closed_start ? 1'b0 : 1'bx;
  end

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) latched = closed_start ? ((ENA | SE) === 1'b1) : (ENA | SE);
    else if (CLK !== 1'b1 && latched !== (ENA | SE)) latched = 1'bx;
  end

  assign GCLK = CLK & latched;
endmodule
"""


def open_cell(match):
    """A cell without its specify block, its delayed inputs tied to the pins."""
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    ports = set(header.group(1).replace(" ", "").split(",")) if header else set()
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", text)) & ports)
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return text[:-len("endmodule")] + ties + "endmodule"


def main(argv):
    open_cells = "--open-cells" in argv
    argv = [word for word in argv if word != "--open-cells"]
    if len(argv) != 3:
        sys.stderr.write(__doc__)
        return 2
    kit, out = pathlib.Path(argv[1]), pathlib.Path(argv[2])
    out.mkdir(parents=True, exist_ok=True)

    # Kit text without its clock gates
    gates = []
    cells = []
    for source in SOURCES:
        path = kit / source
        if not path.is_file():
            sys.stderr.write(f"cell_models: no {path}\n")
            return 1
        text = path.read_text()
        gates += CLOCK_GATE.findall(text)
        cells.append(CLOCK_GATE.sub("", text))
    if not gates:
        sys.stderr.write("cell_models: no clock gate found in the kit models\n")
        return 1
    text = "\n".join(cells)
    if open_cells:
        text = re.sub(r"^`(end)?celldefine\s*$", "", text, flags=re.M)
        text = re.sub(r"^module\b.*?^endmodule\b", open_cell, text, flags=re.S | re.M)
    if re.search(r"^module ICG", text, re.M):
        sys.stderr.write("cell_models: a clock gate model was left in the cell text\n")
        return 1

    # One copy a flavour
    with open(out / "cells.v", "w") as channel:
        channel.write(f"// Written by checks/cell_models.py from {kit}\n")
        for flavour in FLAVOURS:
            channel.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    with open(out / "clock_gates.v", "w") as channel:
        channel.write("// Written by checks/cell_models.py\n`timescale 1ns/1ps\n")
        for flavour in FLAVOURS:
            for name in gates:
                channel.write(GATE_MODEL.format(name=name, flavour=flavour))
    print(f"cell_models: {len(gates)} clock gates and the kit cells in {len(FLAVOURS)} flavours in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

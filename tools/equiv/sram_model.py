#!/usr/bin/env python3
# ============================================================================
# sram_model.py
# SRAM models for equivalence across clock gating
# ============================================================================

import argparse
import gzip
import re
from pathlib import Path

# A box is compared at its pins, so an SRAM clock pin behind a gate differs
# from the plain clock of an ungated design in every cycle in which the SRAM
# is idle. Each macro is therefore modeled as its array, in which a disabled
# cycle changes nothing and the read word holds, the same behavior as the
# simulation models. The box beside it receives the access itself (enable,
# write, address and write data, each zero while idle), so that a difference
# is still seen at the SRAM's inputs and not only once a read brings it out.
MODEL = """\
module {name} (
  output reg [{data_msb}:0] rd_out,
  input      [{address_msb}:0] addr_in,
  input             we_in,
  input      [{data_msb}:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [{data_msb}:0] mem [0:{word_max}];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

  {name}_access u_access (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : {address_bits}'d0),
    .write_data ((ce_in & we_in) ? wd_in : {data_bits}'d0)
  );

endmodule

module {name}_access (
  input                enable,
  input                write,
  input [{address_msb}:0] address,
  input [{data_msb}:0] write_data
);
endmodule
"""

PINS = {"clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"}


def read_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# Widths come from the bus types of the macro's Liberty, and the pins must
# be exactly those of the model.
def macro_of(liberty):
    text = read_text(liberty)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if cell is None:
        raise SystemExit(f"{liberty}: no cell")
    widths = dict(re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text))
    buses = dict(re.findall(r"\bbus\s*\(\s*(\w+)\s*\)\s*\{\s*bus_type\s*:\s*(\w+)", text))
    pins = set(re.findall(r"\bpin\s*\(\s*(\w+)\s*\)", text)) | set(buses)
    if pins != PINS:
        raise SystemExit(f"{liberty}: pins {sorted(pins)}, the model has {sorted(PINS)}")
    data_bits = int(widths[buses["rd_out"]])
    address_bits = int(widths[buses["addr_in"]])
    if int(widths[buses["wd_in"]]) != data_bits:
        raise SystemExit(f"{liberty}: read and write words differ in width")
    return cell.group(1), data_bits, address_bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for liberty in arguments.liberty:
        name, data_bits, address_bits = macro_of(liberty)
        model = MODEL.format(
            name=name,
            data_bits=data_bits,
            data_msb=data_bits - 1,
            address_bits=address_bits,
            address_msb=address_bits - 1,
            word_max=(1 << address_bits) - 1,
        )
        (arguments.out / f"{name}.sv").write_text(model)
        print(f"{name}: {1 << address_bits} words of {data_bits} bits")


if __name__ == "__main__":
    main()

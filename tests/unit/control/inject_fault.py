#!/usr/bin/env python3
"""Writes a copy of one of the kit's behavioural SRAM cores with one stuck-at-one cell."""

import argparse
import os
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

CORES = {
    "two-port": {
        "file": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "instance": "i_SRAM_2P_behavioral_bm_bist",
        "array": "reg [P_DATA_WIDTH-1:0]    mem_arr [0:P_ADDR_COUNT-1];",
        "write": "mem_arr[A_ADDR_MUX] <= (mem_arr[A_ADDR_MUX] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX)",
        "address": "A_ADDR_MUX",
    },
    "one-port": {
        "file": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "instance": "i_SRAM_1P_behavioral_bm_bist",
        "array": "reg [P_DATA_WIDTH-1:0]    memory [0:2**(P_ADDR_WIDTH)-1]; // memory",
        "write": "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)",
        "address": "ADDR_MUX",
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output_folder")
    parser.add_argument("kind", choices=sorted(CORES))
    parser.add_argument("wrapper_instances", help="one wrapper instance, or several separated by commas")
    parser.add_argument("address", type=int)
    parser.add_argument("bit", type=int)
    arguments = parser.parse_args()
    core = CORES[arguments.kind]

    with open(os.path.join(KIT, core["file"])) as source:
        text = source.read()
    for pattern in (core["array"], core["write"]):
        if text.count(pattern) != 1:
            sys.exit(f"{core['file']}: expected one '{pattern}'")

    # only the instances below the named wrappers get the fault, found by their paths
    matches = []
    for wrapper in arguments.wrapper_instances.split(","):
        suffix = f".{wrapper}.u_macro.{core['instance']}"
        matches.append(f"fault_path[{8 * len(suffix)}:1] == \"{suffix}\"")
    fault = (
        f"\nreg [8*400:1] fault_path;\nreg fault_here;\n"
        f"initial begin\n"
        f"  $sformat(fault_path, \"%m\");\n"
        f"  fault_here = {' || '.join(matches)};\n"
        f"end\n"
    )
    text = text.replace(core["array"], core["array"] + fault)
    stuck = (
        f" | ((fault_here && {core['address']} == {arguments.address})"
        f" ? ({{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {arguments.bit}) : {{P_DATA_WIDTH{{1'b0}}}})"
    )
    text = text.replace(core["write"], core["write"] + stuck)

    os.makedirs(arguments.output_folder, exist_ok=True)
    with open(os.path.join(arguments.output_folder, core["file"]), "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CASES
# Hold cells between the two flops, hold cells in a chain into the SRAM address pin, and filler logic. The hold cells
# are sg13g2_dlygate4sd3_1 (16.33 um2), the filler sg13g2_nand2_1 (7.26 um2), the flops 49.0 um2 each.
CASES = {
    "good": {"between": 1, "at_sram": 2, "logic": 400},         # 1.61% in all, 1.07% at the SRAM
    "total_over": {"between": 20, "at_sram": 2, "logic": 400},  # 10.69% in all
    "sram_over": {"between": 0, "at_sram": 6, "logic": 200},    # 5.95% in all and at the SRAM
    "before_repair": {"between": 0, "at_sram": 0, "logic": 400},
}


def write_case(path, between, at_sram, logic):
    components = [("u_sram", SRAM), ("u_reg_0", "sg13g2_dfrbpq_1"), ("u_reg_1", "sg13g2_dfrbpq_1")]
    components += [(f"u_logic_{index}", "sg13g2_nand2_1") for index in range(logic)]
    components += [(f"u_fill_{index}", "sg13g2_fill_2") for index in range(50)]
    nets = []

    # The repair names its cells hold<N>, numbered across the whole run.
    number = 100
    source = ("u_reg_0", "Q")
    for _ in range(between):
        name = f"hold{number}"
        components.append((name, "sg13g2_dlygate4sd3_1"))
        nets.append((f"net{number}", [source, (name, "A")]))
        source = (name, "X")
        number += 1
    nets.append(("between_end", [source, ("u_reg_1", "D")]))

    source = ("u_reg_1", "Q")
    for _ in range(at_sram):
        name = f"hold{number}"
        components.append((name, "sg13g2_dlygate4sd3_1"))
        nets.append((f"net{number}", [source, (name, "A")]))
        source = (name, "X")
        number += 1
    nets.append(("sram_address", [source, ("u_sram", "A_ADDR[0]")]))
    nets.append(("sram_data", [("u_sram", "A_DOUT[0]"), ("u_reg_0", "D")]))

    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN hold_case ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000000 1000000 ) ;\n\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for index, (name, master) in enumerate(components):
            out.write(f"    - {name} {master} + PLACED ( {1920 * (index % 400)} {3780 * (index // 400)} ) N ;\n")
        out.write("END COMPONENTS\n\n")
        out.write(f"NETS {len(nets)} ;\n")
        for name, pins in nets:
            out.write(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n")
        out.write("END NETS\n\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, case in CASES.items():
        write_case(os.path.join(args.out, f"{name}.def"), **case)


if __name__ == "__main__":
    main()

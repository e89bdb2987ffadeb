"""Bad inputs of the metal-only fix, written from a real fix's files"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: write_cases.py LEVEL_DIR INVENTORY FIX OUT_DIR")
    level, inventory, fix, out = sys.argv[1:]

    # Drop the first used spare from the inventory
    lines = open(inventory).read().splitlines()
    used = next(line.split()[0] for line in open(fix) if line.strip() and not line.startswith("#"))
    with open(f"{out}/inventory_without_spare.csv", "w") as file:
        file.write("\n".join(line for line in lines if not line.startswith(used + ",")) + "\n")

    # Name a cell that the layout lacks
    with open(f"{out}/absent_cell.fix", "w") as file:
        file.write(open(fix).read() + "absent_cell_of_the_case A net1\n")

    # Move the first new wire of the scratch session onto the held fifth metal
    text = open(f"{level}/scratch.def").read()
    nets = text.index("\nNETS ")
    match = re.compile(r"(\+ ROUTED |NEW )M3 (?=\( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)\s*\n)").search(text, nets)
    if not match:
        sys.exit("write_cases: no third-metal wire in the scratch session")
    with open(f"{out}/held_layer.def", "w") as file:
        file.write(text[:match.start()] + match.group(1) + "M5 " + text[match.end():])

    # Add a short between two nets that the fix does not touch
    with open(f"{out}/short.rpt", "w") as file:
        file.write(open(f"{level}/reports/scratch_drc.rpt").read())
        file.write("violation type: Short\n\tsrcs: net:unchanged_net_a net:unchanged_net_b\n"
                   "\tbbox = (1.0000, 1.0000) - (1.0200, 1.0200) on Layer M2\n")
    print(f"write_cases: four bad cases in {out}")


main()

"""Plans the clock ECO of the port registers from the leaves that flow/top/clock_plan.tcl measured at SS, TT
and FF, and writes the plan with its SDF at each corner."""
import argparse
import csv
import sys

CORNERS = ("SS", "TT", "FF")
WINDOW = 55.6
MOST_STAGES = 4


def read_leaves(path):
    with open(path) as handle:
        header = handle.readline().split()
        figures = dict(zip(header[1::2], header[2::2]))
        rows = {row["leaf"]: row for row in csv.DictReader(handle, delimiter="\t")}
    return float(figures["stage_ps"]), int(figures["registers"]), rows


def shift(row, stage, choice):
    if choice == -1:
        return -(float(row["bypass_early_ps"]) + float(row["bypass_late_ps"])) / 2.0
    return choice * stage


def worst(rows, stages, leaf, choice, means):
    result = 0.0
    for corner in CORNERS:
        row = rows[corner][leaf]
        moved = shift(row, stages[corner], choice) - means[corner]
        result = max(result, abs(float(row["earliest_ps"]) + moved), abs(float(row["latest_ps"]) + moved))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--tolerance", type=float, default=25.0)
    arguments = parser.parse_args()

    stages, totals, rows = {}, {}, {}
    for corner in CORNERS:
        stages[corner], totals[corner], rows[corner] = read_leaves(f"{arguments.dir}/leaves_{corner}.tsv")
    leaves = sorted(set.intersection(*(set(rows[corner]) for corner in CORNERS)))
    missing = set.union(*(set(rows[corner]) for corner in CORNERS)) - set(leaves)
    if missing:
        sys.exit(f"clock plan: {len(missing)} leaves are not measured at every corner, first {sorted(missing)[0]}")

    # Choices move the mean of all registers, so they are made again on the moved mean until none changes.
    choices = {leaf: 0 for leaf in leaves}
    means = {corner: 0.0 for corner in CORNERS}
    for _ in range(6):
        changed = False
        for leaf in leaves:
            options = list(range(MOST_STAGES + 1))
            if rows["SS"][leaf]["bypass"] != "-":
                options.insert(0, -1)
            current = worst(rows, stages, leaf, 0, means)
            best = min(options, key=lambda choice: (worst(rows, stages, leaf, choice, means), abs(choice)))
            if current <= arguments.tolerance or worst(rows, stages, leaf, best, means) > current - 3.0:
                best = 0
            if best != choices[leaf]:
                choices[leaf] = best
                changed = True
        for corner in CORNERS:
            moved = sum(int(rows[corner][leaf]["registers"]) * shift(rows[corner][leaf], stages[corner], choice)
                        for leaf, choice in choices.items())
            means[corner] = moved / totals[corner]
        if not changed:
            break

    with open(f"{arguments.dir}/clock_plan.tsv", "w") as plan:
        plan.write("action\tinstance\tstages\tleaf\tport_registers\tworst_before_ps\tworst_after_ps\n")
        for leaf, choice in choices.items():
            if choice == 0:
                continue
            action, instance = ("bypass", rows["SS"][leaf]["bypass"]) if choice == -1 else ("delay", leaf)
            plan.write(f"{action}\t{instance}\t{abs(choice)}\t{leaf}\t{rows['SS'][leaf]['port_registers']}\t"
                       f"{worst(rows, stages, leaf, 0, {corner: 0.0 for corner in CORNERS}):.1f}\t"
                       f"{worst(rows, stages, leaf, choice, means):.1f}\n")

    hold_cells = [line.split("\t") for line in open(f"{arguments.dir}/hold_cells.tsv").read().splitlines()]
    for corner in CORNERS:
        cells = []
        for leaf, choice in choices.items():
            row = rows[corner][leaf]
            if choice > 0:
                added = choice * stages[corner]
                early, late = float(row["leaf_early_ps"]) + added, float(row["leaf_late_ps"]) + added
                cells.append((row["master"], leaf, early, late))
            elif choice == -1:
                cells.append((row["bypass_master"], row["bypass"], 0.0, 0.0))
        for name, extra in ((f"clock_plan_{corner}.sdf", []),
                            (f"clock_plan_hold_free_{corner}.sdf", [(master, cell, 0.0, 0.0) for cell, master in hold_cells])):
            with open(f"{arguments.dir}/{name}", "w") as sdf:
                sdf.write('(DELAYFILE (SDFVERSION "3.0") (DESIGN "capbuf") (TIMESCALE 1ps)\n')
                for master, instance, early, late in cells + extra:
                    triple = f"({early:.2f}::{late:.2f})"
                    sdf.write(f"(CELL (CELLTYPE \"{master}\") (INSTANCE {instance}) (DELAY (ABSOLUTE (IOPATH A Y {triple} {triple}))))\n")
                sdf.write(")\n")

    moved = sum(1 for choice in choices.values() if choice)
    print(f"clock plan: {moved} of {len(leaves)} leaves changed, "
          f"{sum(choice for choice in choices.values() if choice > 0)} stages added, "
          f"{sum(1 for choice in choices.values() if choice < 0)} taken away; mean moves "
          + ", ".join(f"{corner} {means[corner]:+.1f} ps" for corner in CORNERS))
    for corner in CORNERS:
        offsets = []
        for leaf, choice in choices.items():
            row = rows[corner][leaf]
            moved_by = shift(row, stages[corner], choice) - means[corner]
            offsets += [float(row["earliest_ps"]) + moved_by, float(row["latest_ps"]) + moved_by]
        print(f"  {corner}: leaves' port registers predicted {min(offsets):+.1f} to {max(offsets):+.1f} ps from the mean")


if __name__ == "__main__":
    main()

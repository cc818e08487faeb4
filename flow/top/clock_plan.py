"""Plans the clock ECO of the port registers from the leaves that flow/top/clock_plan.tcl measured at SS, TT
and FF, and writes the plan with its SDF at each corner."""
import argparse
import csv
import math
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


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_input_delays(folder, rows, stages, choices):
    """Hold buffers in the inputs' fanout at zero delay and whole stages at each input's first cell instead,
    enough for hold at SS and FF and never more than the setup slack at SS allows."""
    slacks = {corner: {row["input"]: row for row in read_table(f"{folder}/clock_plan_hold_free_{corner}_inputs.tsv")}
              for corner in ("SS", "FF")}
    ratio = stages["FF"] / stages["SS"]
    delays, short = {}, []
    for port, row in slacks["SS"].items():
        figures = (row["setup_ps"], row["hold_ps"], slacks["FF"][port]["hold_ps"])
        if "-" in figures:
            continue
        setup, hold, hold_fast = map(float, figures)
        need = max(0.0, -hold, -hold_fast / ratio) + 5.0 if min(hold, hold_fast) < 0 else 0.0
        count = math.ceil(need / stages["SS"]) if need > 0 else 0
        while count > 0 and count * stages["SS"] > max(setup, 0.0):
            count -= 1
        if need > 0 and count * stages["SS"] < need:
            short.append(port)
        delays[port] = count

    hold_cells = {row[0]: row[1] for row in (line.split("\t") for line in
                  open(f"{folder}/input_hold_cells.tsv").read().splitlines())}
    for corner in CORNERS:
        first = read_table(f"{folder}/input_cells_{corner}.tsv")
        with open(f"{folder}/clock_plan_inputs_{corner}.sdf", "w") as sdf:
            sdf.write('(DELAYFILE (SDFVERSION "3.0") (DESIGN "capbuf") (TIMESCALE 1ps)\n')
            annotated = set()
            for cell in first:
                count = delays.get(cell["input"], 0)
                if not count:
                    continue
                if cell["early_ps"] == "-":
                    sys.exit(f"clock plan: {cell['input']} first drives {cell['master']}, which takes no delay here")
                base = (0.0, 0.0) if cell["instance"] in hold_cells else (float(cell["early_ps"]), float(cell["late_ps"]))
                added = count * stages[corner]
                triple = f"({base[0] + added:.2f}::{base[1] + added:.2f})"
                sdf.write(f'(CELL (CELLTYPE "{cell["master"]}") (INSTANCE {cell["instance"]}) '
                          f'(DELAY (ABSOLUTE (IOPATH {cell["pin"]} Y {triple} {triple}))))\n')
                annotated.add(cell["instance"])
            for name, master in hold_cells.items():
                if name not in annotated:
                    sdf.write(f'(CELL (CELLTYPE "{master}") (INSTANCE {name}) (DELAY (ABSOLUTE (IOPATH A Y (0.00::0.00) (0.00::0.00)))))\n')
            for leaf, choice in choices.items():
                row = rows[corner][leaf]
                if choice > 0:
                    added = choice * stages[corner]
                    triple = f"({float(row['leaf_early_ps']) + added:.2f}::{float(row['leaf_late_ps']) + added:.2f})"
                    sdf.write(f'(CELL (CELLTYPE "{row["master"]}") (INSTANCE {leaf}) (DELAY (ABSOLUTE (IOPATH A Y {triple} {triple}))))\n')
                elif choice == -1:
                    sdf.write(f'(CELL (CELLTYPE "{row["bypass_master"]}") (INSTANCE {row["bypass"]}) '
                              f'(DELAY (ABSOLUTE (IOPATH A Y (0.00::0.00) (0.00::0.00)))))\n')
            sdf.write(")\n")
    print(f"input delays: {sum(1 for count in delays.values() if count)} inputs get {sum(delays.values())} stages, "
          f"{len(short)} of them less than hold needs; {len(hold_cells)} hold buffers in the inputs' fanout at zero")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--tolerance", type=float, default=25.0)
    parser.add_argument("--inputs", action="store_true",
                        help="also plan delays at the input pins from the hold-free sessions' input tables")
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

    if arguments.inputs:
        write_input_delays(arguments.dir, rows, stages, choices)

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

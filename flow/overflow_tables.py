# lbuf overflow tables of the placement figures
import argparse
import re
import sys

TITLES = ["Route on every track", "Route with the reserves"]
FIGURES = re.compile(r"^overflow above the reserves: whole die (\d+), on every track (\d+)$")


def fail(message):
    print(f"overflow_tables: FAIL, {message}", flush=True)
    sys.exit(1)


def read_tables(path):
    # Take each final congestion table of the router's log, up to its total
    tables = []
    table = None
    with open(path) as handle:
        for line in handle:
            if "Final congestion report" in line:
                table = [line.rstrip("\n")]
                continue
            if table is None:
                continue
            table.append(line.rstrip("\n"))
            if line.startswith("Total"):
                found = re.search(r"/\s*(\d+)\s*$", line)
                if not found:
                    fail(f"{path}: cannot read the total of '{line.strip()}'")
                tables.append((table, int(found.group(1))))
                table = None
    if table is not None:
        fail(f"{path}: a congestion table has no total")
    if len(tables) != len(TITLES):
        fail(f"{path} holds {len(tables)} congestion tables, expected {len(TITLES)}")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Copy the router's overflow tables and compare their totals")
    parser.add_argument("--log", required=True, help="log of flow/place_figures.tcl")
    parser.add_argument("--figures", required=True, help="north band report of the same run")
    parser.add_argument("--out", help="file for the two tables")
    arguments = parser.parse_args()

    tables = read_tables(arguments.log)
    figures = None
    with open(arguments.figures) as handle:
        for line in handle:
            found = FIGURES.match(line.rstrip("\n"))
            if found:
                figures = (int(found.group(2)), int(found.group(1)))
    if figures is None:
        fail(f"{arguments.figures} gives no overflow of the whole die")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            for title, (table, _) in zip(TITLES, tables):
                handle.write(title + "\n" + "\n".join(table) + "\n")

    # The reports and the router's own tables must count the same overflow
    totals = tuple(total for _, total in tables)
    if totals != figures:
        fail(f"the router's tables give {totals[0]} on every track and {totals[1]} above the reserves, "
             f"{arguments.figures} gives {figures[0]} and {figures[1]}")
    print(f"overflow_tables: PASS, {totals[0]} on every track and {totals[1]} above the reserves in both", flush=True)


if __name__ == "__main__":
    main()

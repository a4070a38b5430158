"""Manifest of the hand-off folder: each file, what it holds and what it was written from."""
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {
    "SS": "SS (0.63 V, 100 C)",
    "TT": "TT (0.70 V, 25 C)",
    "FF": "FF (0.77 V, 0 C)",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M UTC")


def content(name):
    base = os.path.basename(name)
    match = re.match(r"(urr_slice|condor_urr)_(func|shift)_(SS|TT|FF)\.sdc$", base)
    if match:
        level, mode, corner = match.groups()
        return (f"constraints of {level} in {mode} mode at {CORNERS[corner]}, every value resolved "
                "and nothing sourced")
    match = re.match(r"urr_slice.*_(SS|TT|FF)\.lib$", base)
    if match:
        return (f"timing view of urr_slice at {CORNERS[match.group(1)]}, arcs from the clk pin "
                "with no source latency (the top's tree adds it)")
    fixed = {
        "urr_slice.lef": "abstract of urr_slice: outline, signal pins on their routing layers, "
                         "VDD and VSS on M6, obstructions on M1 to M6",
        "urr_slice.v": "gate-level netlist of urr_slice with clock tree, scan chains and hold buffers",
        "urr_slice.spef": "parasitics of urr_slice, extracted with the kit's one set of rules, so they serve every corner",
        "urr_slice.gds": "layout of urr_slice with the standard cells merged in",
        "condor_urr.v": "gate-level netlist of condor_urr, with the eight urr_slice instances as cells",
        "condor_urr.spef": "parasitics of condor_urr outside the slices, one set for every corner",
        "condor_urr.gds": "layout of the subsystem with urr_slice and the standard cells merged in, one cell a level",
        "budget_table.csv": "slice port budget table: budget, worst flat time over the eight instances, margin, before and after",
        "budget_table.rst": "the same table in reStructuredText, for the documents",
    }
    if base in fixed:
        return fixed[base]
    sys.exit(f"manifest: no description for {name}")


def kit_files(corner):
    """The kit's Liberty of a corner and its LEFs, as the flow reads them."""
    script = ("source flow/common/asap7.tcl\n"
              f"puts [join [asap7_liberty {corner}] \\n]\n"
              "puts ---\n"
              "puts [join [concat $asap7_tech_lef $asap7_cell_lefs] \\n]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    liberty, lefs = result.stdout.split("---")
    return liberty.split(), lefs.split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--flat-summary", required=True)
    parser.add_argument("--gds-check", required=True)
    parser.add_argument("pairs", nargs="+", help="HANDOFF_FILE=SOURCE")
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True).stdout.strip()

    rows = []
    for pair in args.pairs:
        target, source = pair.split("=", 1)
        name = os.path.relpath(target, args.handoff)
        if name.endswith(".sdc"):
            level = "slice" if name.startswith("slice/") else "top"
            database = args.slice_db if level == "slice" else args.top_db
            origin = f"{source} read by the timer on {database} with the hand-off parasitics"
        else:
            origin = f"copy of {source}"
        rows.append((name, sha256(target), content(name), origin))
    rows.sort()

    with open(args.flat_summary) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("FLAT TIMING")]
    if len(verdicts) != 1:
        sys.exit(f"manifest: {args.flat_summary} gives no verdict")
    with open(args.gds_check) as handle:
        gds_lines = [line.rstrip() for line in handle if line.startswith(("slice:", "subsystem:", "GDS CHECK"))]
    if not gds_lines or gds_lines[-1] != "GDS CHECK PASS":
        sys.exit(f"manifest: {args.gds_check} gives no pass")

    lines = [
        "Condor-URR hand-off to chip integration",
        "",
        f"Written by make handoff at commit {commit}{' with local changes' if changed else ''}.",
        "Times are in ps and capacitances in fF, as in the kit's Liberty.",
        "",
        "The slice's clk source latency and the register that anchors each port delay",
        "(-reference_pin) differ by corner, so every mode has one SDC a corner. The SDCs",
        "name the kit's cells and the fakeram_256x128 view, with no library or path.",
        "In shift mode scan_en is held at 1 on the scan flops' SE pins and the clock",
        "gates' test enables are left free, since OpenSTA passes no clock through a",
        "gate whose test enable is held at 1; this times what scan_en held at the port",
        "means in silicon.",
        "The fakeram_256x128 cells are references without layout in both GDS files,",
        "because the kit has none. The budget table's flat timing run ended with",
        f"'{verdicts[0]}' (findings are listed in its summary in the build).",
        "",
        "file\tsha256\tcontent\twritten from",
    ]
    lines += ["\t".join(row) for row in rows]

    lines += ["", "level\tdatabase\tsha256\tdate"]
    for level, database in (("urr_slice", args.slice_db), ("condor_urr", args.top_db)):
        lines.append(f"{level}\t{database}\t{sha256(database)}\t{stamp(database)}")

    lines += ["", "layout check"]
    lines += gds_lines

    lines += ["", "kit file\tcorner\tuse"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    for corner in CORNERS:
        liberty, lefs = kit_files(corner)
        for path in liberty:
            lines.append(f"{os.path.relpath(path, platform)}\t{corner}\tLiberty")
    for path in lefs:
        lines.append(f"{os.path.relpath(path, platform)}\tall\tLEF")

    with open(os.path.join(args.handoff, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

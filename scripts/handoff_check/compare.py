"""Verdict of the hand-off read-back: its worst slacks against the sign-off runs of the same databases."""
import argparse
import json
import os
import sys

TOLERANCE_PS = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the read-back sessions")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("SLICE_RUN", "TOP_RUN"))
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+", help="sessions, LEVEL_MODE_CORNER")
    args = parser.parse_args()

    failures = []
    lines = []

    def fail(message):
        failures.append(message)

    # the databases that the hand-off was written from
    databases = {}
    with open(args.manifest) as handle:
        section = False
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields == ["level", "database", "sha256", "date"]:
                section = True
            elif section and len(fields) == 4:
                databases[fields[0]] = (fields[1], fields[2])
            elif section:
                break
    for level in ("urr_slice", "condor_urr"):
        if level not in databases:
            sys.exit(f"{args.manifest}: no database of {level}")

    # Sign-off figures, only from a run of the very database
    runs = dict(zip(("urr_slice", "condor_urr"), args.signoff))
    figures = {}
    for level, run in runs.items():
        report = os.path.join(run, "report.json")
        try:
            with open(report) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"{level}: cannot read the sign-off report {report}: {error}")
            continue
        database, digest = databases[level]
        if digest not in data.get("inputs", {}).values():
            fail(f"{level}: sign-off run {run} was not made on {database} (sha256 {digest[:12]})")
            continue
        figures[level] = data.get("figures", {})

    lines.append(f"{'level':<11} {'mode':<6} {'corner':<6} {'check':<6} {'read back':>10} {'sign-off':>10} {'difference':>10}")
    for name in args.names:
        parts = name.split("_")
        if len(parts) != 4:
            sys.exit(f"session name {name} is not LEVEL_MODE_CORNER")
        level, mode, corner = "_".join(parts[:2]), parts[2], parts[3]
        summary = {}
        messages = []
        path = os.path.join(args.sessions, name, "summary.tsv")
        try:
            with open(path) as handle:
                for line in handle:
                    key, _, value = line.rstrip("\n").partition("\t")
                    if key == "fail":
                        messages.append(value)
                    else:
                        summary[key] = value
        except OSError:
            fail(f"{name}: no summary at {path}")
            continue
        if summary.get("complete") != "1":
            fail(f"{name}: the session did not finish")
            continue
        for message in messages:
            fail(f"{name}: {message}")
        for check in ("setup", "hold"):
            readback = float(summary[f"{check}_ps"])
            key = f"{check}_slack_{mode}_{corner}_ns"
            if level not in figures:
                continue
            if key not in figures[level]:
                fail(f"{name}: the sign-off run has no figure {key}")
                continue
            reference = 1000.0 * figures[level][key]
            difference = round(readback - reference, 3) + 0.0
            lines.append(f"{level:<11} {mode:<6} {corner:<6} {check:<6} {readback:10.3f} {reference:10.3f} {difference:10.3f}")
            if abs(difference) > TOLERANCE_PS:
                fail(f"{name}: worst {check} slack {readback:.3f} ps read back, {reference:.3f} ps at sign-off")

    lines.append("")
    lines += [f"FAIL {message}" for message in failures]
    lines.append(f"HANDOFF READBACK FAIL ({len(failures)})" if failures else "HANDOFF READBACK PASS")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flat timing of rxeq_top with its 16 tiles as netlists, against sign-off of each level."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = Path(__file__).resolve().parent / "flat_session.tcl"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# the flow's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES, in every Vt that the designs use
LIBERTY = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
           "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
           "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MODES = ["func", "shift"]
CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = ["setup", "hold"]

# Flat setup at SS and hold at FF must lie within this many ps of the worse level's sign-off
# figure. Release 1.0 read flat 0.0 ps from it on setup and 2.1 ps on hold, and hold inside a
# block has read 4 to 6 ps worse flat than alone in this kit, so 6 ps covers both. A level timed
# at another period is about 57 ps away.
TOLERANCE_PS = 6.0

# An ICG held open passes no rising edge in OpenSTA: the condition on its
# falling-only arc disables the default arc. Sign-off drops that condition,
# and so do we, or the registers behind a gate go untimed.
HELD_GATE = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class Failure(Exception):
    pass


def grade():
    """The levels and the clk_core period in ps that make's check_env passes."""
    values = {}
    for name in ("TILE_LEVEL", "TOP_LEVEL", "CORE_PERIOD_PS"):
        values[name] = os.environ.get(name, "")
        if not values[name]:
            raise Failure(f"{name} is not set (make passes the grade's levels and period)")
    try:
        period = float(values["CORE_PERIOD_PS"])
    except ValueError:
        raise Failure(f"CORE_PERIOD_PS is not a number: {values['CORE_PERIOD_PS']!r}")
    return values["TILE_LEVEL"], values["TOP_LEVEL"], period


def arguments(tile_level, top_level):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default=f"build/flow/{top_level}/results/6_final.v")
    parser.add_argument("--top-spef", default=f"build/flow/{top_level}/results/6_final.spef")
    parser.add_argument("--tile-netlist", default=f"build/flow/{tile_level}/results/6_final.v")
    parser.add_argument("--tile-spef", default=f"build/flow/{tile_level}/results/6_final.spef")
    parser.add_argument("--top-report", default=f"build/signoff/{top_level}/report.json")
    parser.add_argument("--tile-report", default=f"build/signoff/{tile_level}/report.json")
    parser.add_argument("--sdc", default="constraints/rxeq_top.sdc")
    parser.add_argument("--tiles", type=int, default=16, help="rxeq_tile instances expected in the top")
    parser.add_argument("--out", default=f"build/flat_timing/{top_level}")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once (at most 4)")
    parser.add_argument("--paths", type=int, default=10, help="worst paths written to each report")
    parser.add_argument("--min-slack-ps", type=float, default=0.0, help="least flat slack that passes")
    parser.add_argument("--reuse", action="store_true", help="judge the last sessions again without running them")
    return parser.parse_args()


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def required(paths):
    missing = [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise Failure("missing or empty: " + ", ".join(missing))


def signoff_slack(report_path):
    """Figures in ps from a sign-off run's report.json, and the databases it read.

    The keys are (check, mode, corner) for each slack, the check alone for the level's worst
    slack, and "period" for the clk_core period that the run timed.
    """
    try:
        report = json.loads(report_path.read_text())
        figures = report["checks"]["slack"]["figures"]
        databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {report_path}: {error}")
    except (KeyError, TypeError):
        raise Failure(f"{report_path} has no slack check (was timing run?)")
    names = {(check, mode, corner): f"{check}_slack_{mode}_{corner}_ns"
             for check in CHECKS for mode in MODES for corner in CORNERS}
    names.update({check: f"{check}_slack_ns" for check in CHECKS})
    names["period"] = "period_ns"
    slack = {}
    for key, name in names.items():
        try:
            slack[key] = 1000 * float(figures[name]["value"])
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{report_path} has no number for {name}")
    return slack, databases


def changed_since(databases):
    """The databases that differ from the ones a sign-off run read."""
    changed = []
    for name, digest in databases.items():
        path = project_path(name)
        if path.is_file() and hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            changed.append(name)
    return changed


def liberty(corner, scratch):
    files = []
    for pattern in LIBERTY:
        for threshold in THRESHOLDS:
            source = LIBRARY / pattern.format(vt=threshold, corner=corner)
            required([source])
            if source.suffix != ".lib":
                files.append(source)
                continue
            text, count = HELD_GATE.subn(r"\1", source.read_text())
            if not count:
                files.append(source)
                continue
            copy = scratch / "liberty" / source.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            files.append(copy)
    return files


def divided_by_bar(source, copy):
    """A copy of a SPEF whose divider is '|'.

    The layouts are flat, so a slash in a SPEF name (u_ffe/_123_) is part of
    the name, and the reader would look for a module there.
    """
    copy.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(copy, "wb") as writer:
        for line in reader:
            if line.startswith(b"*DIVIDER"):
                writer.write(b"*DIVIDER |\n")
                shutil.copyfileobj(reader, writer, 1 << 24)
                return copy
            if line.startswith((b"*D_NET", b"*R_NET", b"*NAME_MAP", b"*PORTS")):
                break
            writer.write(line)
    raise Failure(f"{source} has no *DIVIDER line in its header")


def session(mode, corner, files, options, folder):
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": CORNERS[corner],
        "FLAT_LIBS": " ".join(str(path) for path in files["liberty"][corner]),
        "FLAT_TOP_NETLIST": str(files["top_netlist"]),
        "FLAT_TILE_NETLIST": str(files["tile_netlist"]),
        "FLAT_TOP_SPEF": str(files["top_spef"]),
        "FLAT_TILE_SPEF": str(files["tile_spef"]),
        "FLAT_SDC": str(files["sdc"]),
        "FLAT_TILES": str(options.tiles),
        "FLAT_PATHS": str(options.paths),
        "FLAT_OUT": str(folder),
        "CORE_PERIOD_PS": f"{options.period:g}",
    })
    start = time.monotonic()
    with open(folder / "sta.log", "w") as log:
        done = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], cwd=ROOT, env=environment,
                              stdout=log, stderr=subprocess.STDOUT)
    return done.returncode, time.monotonic() - start


def results(folder, mode, sources):
    path = folder / "results.txt"
    if not path.is_file():
        raise Failure(f"{mode}: no {path}; see {folder / 'sta.log'}")
    if any(source.stat().st_mtime > path.stat().st_mtime for source in sources):
        raise Failure(f"{path} is older than its inputs: run without --reuse")
    found = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        found[key] = value
    for name in [f"{check}_ps" for check in CHECKS] + ["period_ps"]:
        try:
            found[name] = float(found[name])
        except (KeyError, ValueError):
            raise Failure(f"{path} has no number for {name}")
    return found


def main():
    tile_level, top_level, period = grade()
    options = arguments(tile_level, top_level)
    options.period = period
    out = project_path(options.out)
    files = {name: project_path(getattr(options, name))
             for name in ("top_netlist", "top_spef", "tile_netlist", "tile_spef", "sdc")}
    required(list(files.values()))
    sources = list(files.values())
    signoff, databases = {}, {}
    for level in ("tile", "top"):
        report = project_path(getattr(options, level + "_report"))
        signoff[level], databases[level] = signoff_slack(report)
        if abs(signoff[level]["period"] - period) > 0.05:
            raise Failure(f"CORE_PERIOD_PS is {period:g} ps, and the {level}'s sign-off ({report}) timed clk_core "
                          f"at {signoff[level]['period']:g} ps")

    sessions = {(mode, corner): out / "sessions" / f"{mode}_{corner}" for mode in MODES for corner in CORNERS}
    if not options.reuse:
        files["liberty"] = {corner: liberty(corner, out) for corner in CORNERS}
        files["top_spef"] = divided_by_bar(files["top_spef"], out / "parasitics" / "rxeq_top.spef")
        files["tile_spef"] = divided_by_bar(files["tile_spef"], out / "parasitics" / "rxeq_tile.spef")
        (out / "sessions" / "sources.txt").unlink(missing_ok=True)
        for folder in sessions.values():
            for name in ("results.txt", "arrivals.tsv"):
                (folder / name).unlink(missing_ok=True)
        jobs = max(1, min(options.jobs, 4))
        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            runs = {key: pool.submit(session, *key, files, options, folder) for key, folder in sessions.items()}
            broken = []
            for (mode, corner), run in runs.items():
                status, seconds = run.result()
                print(f"session {mode} {corner}: exit {status}, {seconds:.0f} s")
                if status:
                    log = sessions[mode, corner] / "sta.log"
                    broken.append(f"{mode} {corner} (see {log})")
                    lines = log.read_text(errors="replace").splitlines()
                    print("\n".join("    " + line for line in lines[-5:]))
        if broken:
            raise Failure("sessions stopped: " + ", ".join(broken))
        (out / "sessions" / "sources.txt").write_text("".join(f"{source}\n" for source in sources))

    flat = {key: results(folder, key[0], sources) for key, folder in sessions.items()}

    print()
    print(f"Flat timing of {top_level} with {options.tiles} tiles of {tile_level} as netlists, against sign-off "
          f"(slack in ps)")
    print()
    print("diff: flat minus the worse of the two levels")
    print()
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat':>9} {'tile':>9} {'top':>9} {'diff':>9}")
    failures = []
    for (mode, corner), found in flat.items():
        for check in CHECKS:
            value = found[f"{check}_ps"]
            tile, top = signoff["tile"][check, mode, corner], signoff["top"][check, mode, corner]
            print(f"{mode:6} {corner:6} {check:6} {value:9.1f} {tile:9.1f} {top:9.1f} {value - min(tile, top):9.1f}")
            if value < options.min_slack_ps:
                failures.append(f"{check} {mode} {corner}: {value:.1f} ps, from {found[check + '_from']} "
                                f"to {found[check + '_to']}")
    print()

    # period and agreement with sign-off
    print(f"Against each level's worst slack and period (tolerance {TOLERANCE_PS:g} ps)")
    print()
    print(f"{'figure':12} {'flat':>9} {'tile':>9} {'top':>9} {'diff':>9}")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        value = min(flat[mode, corner][f"{check}_ps"] for mode in MODES)
        tile, top = signoff["tile"][check], signoff["top"][check]
        difference = value - min(tile, top)
        print(f"{check + ' ' + corner:12} {value:9.1f} {tile:9.1f} {top:9.1f} {difference:9.1f}")
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{check} at {corner}: flat {value:.1f} ps, {abs(difference):.1f} ps from the worse "
                            f"level's {min(tile, top):.1f} ps")
    for corner in CORNERS:
        timed = flat["func", corner]["period_ps"]
        print(f"{'period ' + corner:12} {timed:9.1f} {signoff['tile']['period']:9.1f} {signoff['top']['period']:9.1f}")
        for reference, name in ((period, "CORE_PERIOD_PS"), (signoff["tile"]["period"], "the tile's sign-off"),
                                (signoff["top"]["period"], "the top's sign-off")):
            if abs(timed - reference) > 0.05:
                failures.append(f"func {corner} timed clk_core at {timed:g} ps, {name} at {reference:g} ps")
    print()
    print("Worst paths:")
    for (mode, corner), found in flat.items():
        for check in CHECKS:
            print(f"  {mode} {corner} {check}: {found[check + '_from']} -> {found[check + '_to']}")
    print(f"Reports: {out / 'sessions'}/MODE_CORNER/setup.rpt and hold.rpt")
    for level in ("tile", "top"):
        for name in changed_since(databases[level]):
            print(f"Note: {name} has changed since the {level}'s sign-off run, whose figures are then out of date")
    print()
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        for failure in failures:
            print("  " + failure)
        return 1
    print(f"FLAT TIMING PASS: every slack at least {options.min_slack_ps:g} ps, clk_core at {period:g} ps as in both "
          f"sign-offs, setup and hold within {TOLERANCE_PS:g} ps of the worse level")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FLAT TIMING FAIL: {failure}")
        sys.exit(1)

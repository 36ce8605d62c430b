import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys


class IdleError(Exception):
    pass


def optional_limit(text):
    return float(text) if text.strip() else None


def run(command, log, timeout, env=None):
    (log.parent / (log.name + ".cmd")).write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=env).returncode
    except subprocess.TimeoutExpired:
        raise IdleError(f"{log.name}: ran past {timeout} s") from None


def option(template, **values):
    return shlex.split(template.format(**{key: str(value) for key, value in values.items()}))


def figures(log):
    found = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def saif_duration(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match:
                return int(match.group(1))
    raise IdleError(f"{path}: no duration")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--sim-library", required=True, help="option naming a cell library, with {file}")
    parser.add_argument("--sim-top", required=True, help="option naming the top, with {name}")
    parser.add_argument("--sim-activity", required=True, help="option writing activity, with {file}")
    parser.add_argument("--sim-activity-from", required=True, help="option with {ps}")
    parser.add_argument("--sim-until", required=True,
                        help="options that stop the run at {ps} and write {status}")
    parser.add_argument("--sim-reached", required=True,
                        help="the status file's word before the time at which the run stopped")
    parser.add_argument("--sim-define", required=True, help="option defining a macro, with {name}")
    parser.add_argument("--defines", default="", help="macros for the RTL and the bench")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--psf-netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--libs", required=True, help="typical-corner Liberty files")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--psf-spef", required=True)
    parser.add_argument("--psf-path", required=True)
    parser.add_argument("--top-cell", default="ucid_top")
    parser.add_argument("--psf-cell", default="ucid_psf")
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--full-load-max-mw", type=optional_limit, default=None,
                        help="standard-cell power under load, empty for none")
    parser.add_argument("--idle-max-mw", type=optional_limit, default=None,
                        help="standard-cell power when idle, empty for none")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        return measure(args, out)
    except (IdleError, OSError) as error:
        print(f"own-idle: FAIL, {error}")
        return 1


def snapshot(args, out):
    """Copies of the netlists and parasitics, so that a flow run meanwhile
    cannot mix two layouts into one figure."""
    inputs = out / "inputs"
    inputs.mkdir(exist_ok=True)
    for name in ("top_netlist", "psf_netlist", "top_spef", "psf_spef"):
        source = pathlib.Path(getattr(args, name))
        copy = inputs / f"{name}{source.suffix}"
        shutil.copyfile(source, copy)
        setattr(args, name, str(copy))


def measure(args, out):
    snapshot(args, out)
    sim = shlex.split(args.sim)
    for name in args.defines.split():
        sim += option(args.sim_define, name=name)
    bench = [args.bench] + option(args.sim_library, file=args.cells) + \
        option(args.sim_top, name="ucid_tb") + ["+test=workload"]

    # WINDOWS FROM THE RTL
    rtl_log = out / "rtl.log"
    status = run(sim + args.rtl + args.models + bench, rtl_log, args.timeout)
    rtl = figures(rtl_log)
    if status != 0 or "BENCH PASS" not in rtl_log.read_text():
        raise IdleError(f"the workload fails on the RTL (log {rtl_log})")
    if "idle_start_ns" not in rtl or "idle_end_ns" not in rtl:
        raise IdleError(f"the workload printed no idle window (log {rtl_log})")
    start_ps = rtl["idle_start_ns"] * 1000
    end_ps = rtl["idle_end_ns"] * 1000
    print(f"busy window 0 to {rtl['idle_start_ns']} ns, idle window {rtl['idle_start_ns']} "
          f"to {rtl['idle_end_ns']} ns")

    # ACTIVITY ON THE NETLIST
    # Three runs side by side: the whole workload, which must pass, and one
    # for each window's activity.
    netlist = sim + [args.top_netlist, args.psf_netlist] + args.models + bench
    busy_saif = out / "busy.saif"
    idle_saif = out / "idle.saif"
    runs = {
        "whole": netlist,
        "busy": netlist + option(args.sim_activity, file=busy_saif) +
        option(args.sim_until, ps=start_ps, status=out / "busy.status"),
        "idle": netlist + option(args.sim_activity, file=idle_saif) +
        option(args.sim_activity_from, ps=start_ps) +
        option(args.sim_until, ps=end_ps, status=out / "idle.status"),
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = {name: pool.submit(run, command, out / f"{name}.log", args.timeout)
                   for name, command in runs.items()}
        statuses = {name: future.result() for name, future in futures.items()}
    whole_log = out / "whole.log"
    if statuses["whole"] != 0 or "BENCH PASS" not in whole_log.read_text():
        raise IdleError(f"the workload fails on the netlist (log {whole_log})")
    whole = figures(whole_log)
    for name in ("idle_start_ns", "idle_end_ns"):
        if whole.get(name) != rtl[name]:
            raise IdleError(f"{name} is {whole.get(name)} on the netlist and {rtl[name]} on the RTL")
    for name, saif, duration, limit in (("busy", busy_saif, start_ps, start_ps),
                                        ("idle", idle_saif, end_ps - start_ps, end_ps)):
        # A run that reaches its time limit ends with status 1 and names
        # the time of its last event.
        status_file = out / f"{name}.status"
        ended = status_file.read_text().split() if status_file.exists() else []
        reached = len(ended) >= 2 and ended[-2] == args.sim_reached and ended[-1].isdigit() \
            and limit - 1000 <= int(ended[-1]) <= limit
        if statuses[name] not in (0, 1) or not reached or not saif.exists():
            raise IdleError(f"the {name} run did not reach {limit} ps with its activity "
                            f"(log {out / (name + '.log')})")
        # The run stops at its last event before the limit.
        if not duration - 1000 <= saif_duration(saif) <= duration:
            raise IdleError(f"{saif} covers {saif_duration(saif)} ps, not {duration}")

    # ACTIVITY BY PIN
    here = pathlib.Path(__file__).parent
    for window in ("busy", "idle"):
        log = out / f"pins_{window}.log"
        status = run([sys.executable, str(here / "own_saif.py"), "--saif", str(out / f"{window}.saif"),
                      "--scope", "ucid_tb/dut", "--top-netlist", args.top_netlist,
                      "--psf-netlist", args.psf_netlist, "--psf-instance", args.psf_path,
                      "--top-cell", args.top_cell, "--psf-cell", args.psf_cell, "--out", str(out / f"{window}_pins.saif")], log, args.timeout)
        if status != 0:
            raise IdleError(f"cannot turn the {window} activity into pin activity (log {log})")

    # POWER AT THE TYPICAL CORNER
    script = here / "own_power.tcl"
    power = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {}
        for window in ("busy", "idle"):
            saif = out / f"{window}_pins.saif"
            env = dict(os.environ, LIBS=args.libs, TOP_CELL=args.top_cell, TOP_NETLIST=args.top_netlist,
                       PSF_NETLIST=args.psf_netlist, PSF_PATH=args.psf_path, SDC=args.sdc,
                       TOP_SPEF=args.top_spef, PSF_SPEF=args.psf_spef, ESTIMATED=args.estimated,
                       SAIF=str(saif), SCOPE="ucid_tb/dut", WINDOW=window)
            futures[window] = pool.submit(run, shlex.split(args.sta) + [str(script)],
                                          out / f"power_{window}.log", args.timeout, env)
        for window, future in futures.items():
            log = out / f"power_{window}.log"
            text = log.read_text() if future.result() == 0 else ""
            match = re.search(rf"^FIGURE {window} total_w (\S+) sram_w (\S+) srams \d+ cells_w (\S+)$",
                              text, re.M)
            if not match:
                raise IdleError(f"no power figure for the {window} window (log {log})")
            power[window] = [float(value) for value in match.groups()]
            mismatched = len(re.findall(r"Warning 16(4[5-9]|5[0-3])", text))
            if mismatched:
                raise IdleError(f"{mismatched} parasitics name no object of the netlists (log {log})")
            annotated, pins = annotation(text)
            coverage = 100.0 * annotated / pins
            srams = re.search(r" srams (\d+) ", match.group(0)).group(1)
            print(f"{window}: standard cells {power[window][2] * 1e3:.4g} mW, "
                  f"{srams} SRAMs {power[window][1] * 1e3:.4g} mW, activity on {annotated} of {pins} pins "
                  f"({coverage:.1f}%)")
            if coverage < args.min_annotated_pct:
                raise IdleError(f"activity on only {coverage:.1f}% of the pins in the {window} window")

    busy = power["busy"][2]
    idle = power["idle"][2]
    if busy <= 0:
        raise IdleError("no standard-cell power under load")
    ratio = 100.0 * idle / busy
    note = "routed parasitics" if args.estimated == "0" else \
        f"placement-estimated parasitics ({args.estimated}) and ideal clocks"
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"own-idle: {verdict}, idle {ratio:.1f}% of full load ({idle * 1e3:.4g} over "
          f"{busy * 1e3:.4g} mW, limit {args.limit_pct:g}%, TT, {note})")
    status = 0 if verdict == "PASS" else 1

    # POWER LIMITS
    for label, power_mw, limit_mw in (("full load", busy * 1e3, args.full_load_max_mw),
                                      ("idle", idle * 1e3, args.idle_max_mw)):
        if limit_mw is None:
            continue
        verdict = "PASS" if power_mw <= limit_mw else "FAIL"
        status |= verdict == "FAIL"
        print(f"own-idle: {verdict}, {label} standard-cell power {power_mw:.6g} mW, at most {limit_mw:g} mW (TT, {note})")
    return status


def annotation(text):
    """Pins annotated from the activity file, and all pins, from the timer's
    annotation report."""
    rows = dict(re.findall(r"^(saif|vcd|user|unannotated|constant|clock|propagated)\s+(\d+)\s*$", text, re.M))
    if "saif" not in rows:
        raise IdleError("no annotation report")
    return int(rows["saif"]), sum(int(count) for count in rows.values())


if __name__ == "__main__":
    sys.exit(main())

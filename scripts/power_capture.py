#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib

SLOT_CYCLES = 552960
SHORTEST_WINDOW = 20000
LEAST_ANNOTATED = 0.95
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]


def fail(message):
    sys.exit(f"power_capture: {message}")


def figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


# CONFIGURATION
def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        part = load_config(name)
        for key, value in part.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                for inner, item in value.items():
                    config[key].setdefault(inner, item)
            else:
                config.setdefault(key, value)
    return config


def func_period_ns(config):
    for clock in config.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            return float(clock["period_ns"])
    fail("the configuration gives no clock period for mode func")


# POWER REPORT
def read_power_log(path):
    pins = None
    macros = {}
    rows = {}
    errors = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(\[ERROR|Error)", line):
                errors.append(line.strip())
            match = re.match(r"PINS (\d+) ANNOTATED (\d+)$", line.strip())
            if match:
                pins = (int(match.group(1)), int(match.group(2)))
            match = re.match(r"MACRO (\S+) (\d+)$", line.strip())
            if match:
                macros[match.group(1)] = int(match.group(2))
            fields = line.split()
            if fields and fields[0] in GROUPS + ["Total"] and len(fields) >= 5:
                try:
                    rows[fields[0]] = [float(value) * 1000.0 for value in fields[1:5]]
                except ValueError:
                    fail(f"unparsed power row in {path}: {line.strip()}")
    if errors:
        fail(f"{path}: {errors[0]}")
    if pins is None or "Total" not in rows:
        fail(f"{path} has no pin count or no power total")
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        fail(f"{path} has no row for {', '.join(missing)}")
    return pins, macros, rows


def saif_duration_ps(path):
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
    with open(path) as handle:
        head = handle.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        fail(f"{path} has no TIMESCALE or DURATION")
    return int(duration.group(1)) * int(scale.group(1)) * units[scale.group(2)]


# ANALYSIS FROM THE SIGN-OFF WORKLOAD
def workload(folder):
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            found = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"no sign-off report in {folder}: {error}")
    for name in ("power_mw", "workload_ns"):
        if name not in found:
            fail(f"{folder}/report.json has no figure {name}")
    cycles = found.get("bench_analysis_cycles")
    if cycles is None:
        for log in sorted(glob.glob(os.path.join(folder, "activity", "*.log"))):
            cycles = figures(log).get("analysis_cycles", cycles)
    if cycles is None:
        fail(f"neither {folder}/report.json nor its workload log gives the analysis cycles")
    return found["power_mw"], found["workload_ns"], int(cycles)


def main():
    parser = argparse.ArgumentParser(description="Slice power while it captures at the carriers' rate, and over a slot.")
    parser.add_argument("--config", required=True, help="sign-off configuration of the slice")
    parser.add_argument("--run-log", required=True, help="log of the capture run")
    parser.add_argument("--activity", required=True, help="SAIF of the window")
    parser.add_argument("--power-log", required=True, help="log of scripts/power_capture.tcl")
    parser.add_argument("--window-cycles", type=int, required=True)
    parser.add_argument("--signoff-run", required=True, help="sign-off run folder with the workload's power")
    parser.add_argument("--workload-slots", type=int, default=2, help="slots analyzed in the workload")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    config = load_config(arguments.config)
    period_ns = func_period_ns(config)
    estimates = config.get("power", {}).get("macro_mw", {})

    # WINDOW
    if arguments.window_cycles < SHORTEST_WINDOW:
        fail(f"a window of {arguments.window_cycles} cycles is shorter than {SHORTEST_WINDOW}")
    run = figures(arguments.run_log)
    if int(run.get("window_cycles", -1)) != arguments.window_cycles:
        fail(f"the run's window is {int(run.get('window_cycles', -1))} cycles, {arguments.window_cycles} asked")
    window_ps = arguments.window_cycles * period_ns * 1000.0
    duration_ps = saif_duration_ps(arguments.activity)
    if abs(duration_ps - window_ps) > 0.001 * window_ps:
        fail(f"the activity covers {duration_ps:.0f} ps, the window {window_ps:.0f} ps")

    # POWER
    (pins, annotated), macros, rows = read_power_log(arguments.power_log)
    if pins == 0 or annotated < LEAST_ANNOTATED * pins:
        fail(f"the activity annotates {annotated} of {pins} pins, under {LEAST_ANNOTATED:.0%}")
    if not macros:
        fail("the design has no SRAM")
    unknown = [master for master in macros if master not in estimates]
    if unknown:
        fail(f"power.macro_mw has no estimate for {', '.join(unknown)}")
    fixed_mw = sum(estimates[master] * count for master, count in macros.items())
    capture_mw = rows["Total"][3]

    # SLOT
    # The slice takes no beat while it analyzes, so capture and analysis
    # share the slot's cycles (doc/power.rst).
    workload_mw, workload_ns, analysis_cycles = workload(arguments.signoff_run)
    analysis_ns = arguments.workload_slots * analysis_cycles * period_ns
    if analysis_ns >= workload_ns:
        fail(f"{arguments.workload_slots} analyses of {analysis_cycles} cycles outlast the workload's {workload_ns} ns")
    energy_pj = workload_mw * workload_ns
    analysis_mw = (energy_pj - (capture_mw + fixed_mw) * (workload_ns - analysis_ns)) / analysis_ns
    capture_share = (SLOT_CYCLES - analysis_cycles) / SLOT_CYCLES
    slot_mw = (capture_mw + fixed_mw) * capture_share + analysis_mw * (1.0 - capture_share)

    lines = [
        f"capture window    {arguments.window_cycles} cycles ({window_ps / 1e6:.3f} us), {int(run['beats'])} beats, "
        f"one every {run['beat_spacing_cycles']:.2f} cycles",
        f"activity          {annotated} of {pins} pins from the window ({100.0 * annotated / pins:.2f}%)",
        "",
        f"{'group':<16}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}   (mW)",
    ]
    for group in GROUPS + ["Total"]:
        lines.append(f"{group:<16}" + "".join(f"{value:11.3f}" for value in rows[group]))
    lines += [
        "",
        "fixed SRAM estimates " + ", ".join(f"{count} x {master} at {estimates[master]}"
                                           for master, count in sorted(macros.items()))
        + f": {fixed_mw:.3f} mW",
        "",
        f"{'':<30}{'with':>10}{'without':>10}   fixed estimates (mW)",
        f"{'capture':<30}{capture_mw + fixed_mw:10.3f}{capture_mw:10.3f}",
        f"{'analysis':<30}{analysis_mw:10.3f}{analysis_mw - fixed_mw:10.3f}",
        f"{'slot average':<30}{slot_mw:10.3f}{slot_mw - fixed_mw:10.3f}",
        "",
        f"analysis from the workload of {arguments.signoff_run}: {workload_mw:.3f} mW over {workload_ns:.0f} ns, "
        f"{arguments.workload_slots} analyses of {analysis_cycles} cycles, the rest at capture power",
        f"slot of {SLOT_CYCLES} cycles: {SLOT_CYCLES - analysis_cycles} capturing, {analysis_cycles} analyzing",
        "",
        f"FIGURE capture_mw {capture_mw + fixed_mw:.3f}",
        f"FIGURE capture_liberty_mw {capture_mw:.3f}",
        f"FIGURE fixed_macro_mw {fixed_mw:.3f}",
        f"FIGURE analysis_mw {analysis_mw:.3f}",
        f"FIGURE slot_mw {slot_mw:.3f}",
        f"FIGURE slot_liberty_mw {slot_mw - fixed_mw:.3f}",
    ]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()

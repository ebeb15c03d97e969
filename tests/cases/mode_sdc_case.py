#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts/mode_sdc.py"

# A level with two modes, each reading the same constraints, which take the mean arrival of two clocks
CONFIG = """[[mode]]
name = "func"
sdc = ["{sdc}"]

[[mode]]
name = "shift"
sdc = ["{sdc}"]
"""

SDC = """create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$core_outside -max 455 [get_ports in]
set_input_delay {*}$apb_outside -max 4000 [get_ports apb]
"""

PINS = """mode\tclock\treference_pin\tmean_slow_ps\tpin_slow_ps\tmean_fast_ps\tpin_fast_ps
func\tclk\tu_core.state_q[3]$_DFF_P_/CLK\t400.0\t400.2\t250.0\t250.1
func\tpclk\tu_apb.data_q/CLK\t150.0\t150.1\t90.0\t90.0
shift\tclk\tu_core.state_q[3]$_DFF_P_/CLK\t401.0\t401.1\t251.0\t251.1
shift\tpclk\tu_apb.data_q/CLK\t150.0\t150.1\t90.0\t90.0
"""

SLACKS = """port\tsetup_ps\thold_ps
apb\t{apb}\t45.00
in\t-12.50\t30.00
scan_en\t-\t-
"""


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True)


def expect(name, result, passes, text=""):
    ok = (result.returncode == 0) == passes and text in result.stdout + result.stderr
    print(f"{'PASS' if ok else 'FAIL'}  {name}")
    if not ok:
        print(result.stdout + result.stderr)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    work = Path(parser.parse_args().work)
    work.mkdir(parents=True, exist_ok=True)
    sdc = work / "level.sdc"
    sdc.write_text(SDC)
    config = work / "level.toml"
    config.write_text(CONFIG.format(sdc=sdc))
    pins = work / "pins.tsv"
    pins.write_text(PINS)
    short = work / "short.tsv"
    short.write_text("".join(line for line in PINS.splitlines(keepends=True) if "pclk" not in line))

    checks = []
    # Resolved: no sourced file and no procedure call is left, and each clock gets its pin
    result = run("write", config, "level", work / "out", "--mode", "func", "--mode", "shift", "--resolved", pins)
    checks.append(expect("write with every reference pin", result, True))
    if result.returncode == 0:
        text = (work / "out/level_shift.sdc").read_text()
        ok = ("source" not in text and "at_mean_arrival" not in text and text.startswith("set ::SIGNOFF_MODE shift")
              and "[list -clock clk -reference_pin [get_pins {u_core.state_q[3]$_DFF_P_/CLK}]]" in text
              and "[list -clock pclk -reference_pin [get_pins {u_apb.data_q/CLK}]]" in text)
        print(f"{'PASS' if ok else 'FAIL'}  resolved copy stands alone")
        checks.append(ok)
    checks.append(expect("write without a pin of pclk", run("write", config, "level", work / "short_out",
                                                           "--resolved", short), False, "no reference pin of pclk"))
    (work / "left.sdc").write_text(SDC + "set_output_delay [mean_clock_arrival clk] [get_ports out]\n")
    (work / "left.toml").write_text(CONFIG.format(sdc=work / "left.sdc"))
    checks.append(expect("write with a call left over", run("write", work / "left.toml", "level", work / "left_out",
                                                           "--resolved", pins), False, "mean_clock_arrival"))

    # Pick: the register whose worst offset over both corners is least, not the best at one corner
    for corner, mean, near, even in (("slow", 400.0, 400.1, 403.0), ("fast", 250.0, 256.0, 252.0)):
        (work / f"arrivals_{corner}.tsv").write_text(
            "mode\tcorner\tclock\tpin\tarrival_ps\tkind\n"
            f"func\t{corner}\tclk\t-\t{mean}\tmean\n"
            f"func\t{corner}\tclk\tu_near/CLK\t-\tpick\n"
            f"func\t{corner}\tclk\tu_near/CLK\t{near}\tregister\n"
            f"func\t{corner}\tclk\tu_even/CLK\t{even}\tregister\n")
    result = run("pick", "--out", work / "picked.tsv", work / "arrivals_slow.tsv", work / "arrivals_fast.tsv")
    checks.append(expect("pick over both corners", result, True, "u_even/CLK, at most 3.00 ps"))
    checks.append(expect("pick from one corner", run("pick", "--out", work / "one.tsv", work / "arrivals_slow.tsv"),
                         False, "two corners"))

    # Compare: equal tables pass, a gap over the tolerance or a port timed in one table only fails
    for name, apb in (("same", "120.00"), ("near", "120.80"), ("far", "121.50"), ("untimed", "-")):
        (work / f"{name}.tsv").write_text(SLACKS.format(apb=apb))
    reference = work / "same.tsv"
    checks.append(expect("compare equal tables", run("compare", "--tolerance", 1, reference, work / "same.tsv"), True))
    checks.append(expect("compare within tolerance", run("compare", "--tolerance", 1, reference, work / "near.tsv"),
                         True))
    checks.append(expect("compare over tolerance", run("compare", "--tolerance", 1, reference, work / "far.tsv"),
                         False, "setup of apb"))
    checks.append(expect("compare untimed port", run("compare", "--tolerance", 1, reference, work / "untimed.tsv"),
                         False, "timed in one SDC only"))
    return 0 if all(checks) else 1


if __name__ == "__main__":
    sys.exit(main())

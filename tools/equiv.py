#!/usr/bin/env python3
"""Prove a placed netlist equal to the synthesized one with eqcheck, in functional mode."""
import glob
import os
import re
import subprocess
import sys


def without_scan_outputs(source, target):
    """The chains drive scan_out only in the placed netlist, so both lose the port and keep a wire."""
    with open(source) as handle:
        text = handle.read()
    end = text.index(";")
    header = re.sub(r",\s*scan_out\b|\bscan_out\s*,\s*", "", text[:end])
    body, count = re.subn(r"output\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", text[end:])
    if count != 1:
        sys.exit(f"{source}: no scan_out declaration")
    with open(target, "w") as handle:
        handle.write(header + body)


def main(golden, candidate, folder):
    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(folder)
    os.makedirs(os.path.join(folder, "inputs"), exist_ok=True)
    without_scan_outputs(golden, os.path.join(folder, "inputs", "golden.v"))
    without_scan_outputs(candidate, os.path.join(folder, "inputs", "candidate.v"))
    lib_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
    libraries = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_*LVT_SS_nldm_2*.lib*"))
    libraries = [path for path in libraries if "_RVT_" not in path]
    libraries += [f"{lib_dir}/fakeram7_256x256.lib", f"{lib_dir}/fakeram7_128x64.lib"]
    job = [
        "input_paths: [inputs/golden.v, inputs/candidate.v]",
        "verilog_design1_top: ndpsync",
        "verilog_design2_top: ndpsync",
        f"liberty_files: [{', '.join(libraries)}]",
        "clock: [core_clk, reg_clk]",
        "control_rule: off",
        "constants: {scan_en: 0, scan_mode: 0}",
        "ignored_cells: [TAPCELL_ASAP7_75t_L]",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "threads: 8",
        "budget_wall_s: 1800",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print(verdicts[-1] if verdicts else (result.stdout + result.stderr)[-2000:])
    return result.returncode


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))

#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the synthesized one, or to the RTL (golden "rtl"), with eqcheck."""
import glob
import os
import re
import shutil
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


PHYSICAL_CELLS = ["TAPCELL_ASAP7_75t_L", "FILLER_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_L", "FILLER_ASAP7_75t_SL",
                  "FILLERxp5_ASAP7_75t_SL"]


def libraries():
    lib_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")
    found = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_*LVT_SS_nldm_2*.lib*"))
    found = [path for path in found if "_RVT_" not in path]
    return found + [f"{lib_dir}/fakeram7_256x256.lib", f"{lib_dir}/fakeram7_128x64.lib"]


def reference(folder, rtl_files):
    """The RTL as gatesyn's word-level reference, without the scan outputs that only the layout drives."""
    command = ["gatesyn", "ref", "--top", "ndpsync", "--remove-port", "scan_out",
               "-o", os.path.join(folder, "inputs", "reference.v"),
               "--findings", os.path.join(folder, "findings.txt")]
    for library in libraries():
        command += ["--lib", library]
    result = subprocess.run(command + rtl_files, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-2000:])
        sys.exit(f"equiv: no reference from the RTL (exit {result.returncode})")


def main(golden, candidate, folder, stages=None):
    # eqcheck refuses paths through links and inputs in its own folder
    folder = os.path.realpath(folder)
    os.makedirs(os.path.join(folder, "inputs"), exist_ok=True)
    without_scan_outputs(candidate, os.path.join(folder, "inputs", "candidate.v"))
    if golden == "rtl":
        rtl_files = subprocess.run([sys.executable, "scripts/design_files.py"], capture_output=True, text=True,
                                   check=True).stdout.split()
        reference(folder, rtl_files)
        hints = os.path.join(folder, "inputs", "stages")
        shutil.rmtree(hints, ignore_errors=True)
        shutil.copytree(os.path.realpath(stages), hints)
        # The lane select reads past the word for rows 4 to 7, which the RTL gives as x, so an x of the
        # reference lets any value pass.
        paths = ["input_paths:", "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
                 "  - ['inputs/candidate.v', 'inputs/reference.v.boxes']",
                 "mode: replace", "golden_x: dont_care", "coarse_cells: true", "hints: [inputs/stages]"]
    else:
        without_scan_outputs(golden, os.path.join(folder, "inputs", "golden.v"))
        paths = ["input_paths: [inputs/golden.v, inputs/candidate.v]"]
    job = paths + [
        "verilog_design1_top: ndpsync",
        "verilog_design2_top: ndpsync",
        f"liberty_files: [{', '.join(libraries())}]",
        "clock: [core_clk, reg_clk]",
        "control_rule: off",
        "constants: {scan_en: 0, scan_mode: 0}",
        f"ignored_cells: [{', '.join(PHYSICAL_CELLS)}]",
        "report_json: report.json",
        "log_file: eqcheck.log",
        f"threads: {os.environ.get('FLOW_THREADS', '8')}",
        "budget_wall_s: 1800",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    verdicts = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print(verdicts[-1] if verdicts else (result.stdout + result.stderr)[-2000:])
    return result.returncode


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))

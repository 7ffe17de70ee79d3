#!/usr/bin/env python3
"""Run the egress testbench on deliberately broken copies of the RTL.

Every mutant must make its test fail; a mutant that passes, or that cannot be
applied or built, fails this script.
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
FILE_LIST = ROOT / "tests/unit/egress/egress.f"
WORK = ROOT / "build/egress/mutants"

BUSY = "localparam int BUSY_STAGES = ((BUS_STAGES > TICKET_STAGES) ? BUS_STAGES : TICKET_STAGES) + 1;"
IDLE = "merge_upper_idle <= (upper_queued == '0) && !upper_in_line && !upper_written && (upper_beats == '0);"

# name, file, text, replacement, test
MUTANTS = [
    ("trust", "rtl/otx_merge.sv", "for (int k = 0; k < STATUS_LOOP; k++) begin",
     "for (int k = 1; k < STATUS_LOOP; k++) begin", "same_lane"),
    ("latency", "rtl/otx_top.sv", ".CHAIN_LATENCY(CHAIN_LATENCY)",
     ".CHAIN_LATENCY(CHAIN_LATENCY + 1)", "order"),
    ("marker", "rtl/otx_merge.sv", "issue.marker = 1'b1;", "issue.marker = 1'b0;", "flush"),
    ("abort_session", "rtl/otx_merge.sv", ".write_session(abort_now ? open_session : join_session),",
     ".write_session(join_session),", "flush"),
    ("dead_tickets", "rtl/otx_merge.sv", "      dead_base = upper_queued;", "      dead_base = '0;", "flush"),
    ("upper_idle", "rtl/otx_merge.sv", IDLE, "merge_upper_idle <= (upper_queued == '0);", "power_down"),
    ("ticket_margin", "rtl/otx_merge.sv", "localparam int TICKET_MARGIN = 4;",
     "localparam int TICKET_MARGIN = 0;", "ticket_full"),
    ("bypass", "rtl/otx_merge_egress.sv", "    if (fifo_empty) begin", "    if (1'b0) begin", "order"),
    ("fifo_depth", "rtl/otx_top.sv", ".FIFO_DEPTH(OUT_FIFO_DEPTH)", ".FIFO_DEPTH({loop} - 1)", "throughput"),
    ("slot_free", "rtl/otx_dispatch.sv", "eligible = open_lanes & slot_free;",
     "eligible = open_lanes;", "slot_free"),
    ("upper_dispatch", "rtl/otx_dispatch.sv", "if (!upper_dispatch_en) begin", "if (1'b0) begin",
     "power_down"),
    ("meta_length", "rtl/otx_dispatch.sv", "message_length = {message_beats - 3'd1, 5'd0} + {2'd0, skid_count};",
     "message_length = {message_beats - 3'd1, 5'd0} + {2'd0, skid_count} - 8'd1;", "order"),
    ("message_cut", "rtl/otx_dispatch.sv", "        message_cut <= 1'b1;", "        message_cut <= 1'b0;",
     "flush"),
    ("upper_busy", "rtl/otx_top.sv", BUSY, "localparam int BUSY_STAGES = 0;", "power_down"),
    ("drop_skip", "rtl/otx_merge.sv", "skip = current_valid && current_started",
     "skip = 1'b0 && current_valid && current_started", "drop_stream"),
    ("drop_shown", "rtl/otx_merge.sv", "end else if (head_ready && !head_empty && credit_ok) begin",
     "end else if (head_ready && credit_ok) begin", "drops"),
    ("drop_flush", "rtl/otx_merge.sv", "if (rst || (upper_flush && lane >= UPPER_FIRST)) begin",
     "if (rst) begin", "flush"),
]


def run(name, path, text, replacement, test, lanes):
    directory = WORK / f"{name}_lanes{lanes}"
    directory.mkdir(parents=True, exist_ok=True)
    source = (ROOT / path).read_text()
    if source.count(text) != 1:
        return f"cannot apply: text found {source.count(text)} times in {path}"
    half = lanes // 2
    loop = 2 * ((half + 1) // 2) + 6
    replacement = replacement.replace("{loop}", str(loop))
    (directory / pathlib.Path(path).name).write_text(source.replace(text, replacement))
    package = (ROOT / "rtl/otx_pkg.sv").read_text()
    package = re.sub(r"parameter int LANES = \d+;", f"parameter int LANES = {lanes};", package)
    (directory / "otx_pkg.sv").write_text(package)
    files = []
    for line in FILE_LIST.read_text().split():
        if line == path:
            files.append(str(directory / pathlib.Path(path).name))
        elif line == "rtl/otx_pkg.sv":
            files.append(str(directory / "otx_pkg.sv"))
        else:
            files.append(str(ROOT / line))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "-Wno-LATCH", "--top-module", "tb_egress",
         "-Mdir", str(directory / "obj")] + files,
        capture_output=True, text=True)
    (directory / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return "build failed"
    try:
        result = subprocess.run([str(directory / "obj/Vtb_egress"), f"+test={test}"],
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None
    if "egress tests passed" in result.stdout:
        return "survived"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 8])
    args = parser.parse_args()
    failures = 0
    for lanes in args.lanes:
        for mutant in MUTANTS:
            problem = run(*mutant, lanes)
            status = "killed" if problem is None else problem
            print(f"{mutant[0]:16s} lanes {lanes}: {status}")
            if problem is not None:
                failures += 1
    if failures:
        print(f"FAIL: {failures} mutants not killed")
        sys.exit(1)
    print("PASS: every mutant killed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Build and run the test and infrastructure unit testbenches."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit_infra"

MODELS = [
    "tb/sram_fault.sv",
    "tb/models/kit_cells.sv",
    "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
]

BENCHES = {
    "tb_sram": ["rtl/sshub_sram.sv"],
    "tb_rstctl": ["rtl/sshub_sync.sv", "rtl/sshub_rstsync.sv", "rtl/sshub_rstctl.sv"],
    "tb_tap": ["rtl/sshub_sync.sv", "rtl/sshub_tap.sv"],
    "tb_mbist": [
        "rtl/sshub_sync.sv",
        "rtl/sshub_rstsync.sv",
        "rtl/sshub_rstctl.sv",
        "rtl/sshub_sram.sv",
        "rtl/sshub_tap.sv",
        "rtl/sshub_mbist_group.sv",
        "rtl/sshub_mbist.sv",
    ],
    "tb_mbist_reset": [
        "rtl/sshub_sync.sv",
        "rtl/sshub_rstsync.sv",
        "rtl/sshub_rstctl.sv",
        "rtl/sshub_sram.sv",
        "rtl/sshub_tap.sv",
        "rtl/sshub_mbist_group.sv",
        "rtl/sshub_mbist.sv",
    ],
}

# Benches run when none is named
DEFAULT_BENCHES = ["tb_sram", "tb_rstctl", "tb_tap", "tb_mbist"]

# Runs of a bench with their plusargs, one run without any if not listed
RUNS = {
    "tb_mbist_reset": [
        ["+pclk=running", "+start=held", "+reset_cycle=1234", "+testing=u_upbuf1,u_upbuf3,u_dnbuf"],
        ["+pclk=running", "+start=cleared", "+reset_cycle=3210", "+testing=u_upbuf1,u_upbuf3,u_dnbuf"],
        ["+pclk=stopped_late", "+start=held", "+reset_cycle=2500", "+testing=u_upbuf1,u_upbuf3,u_dnbuf"],
        ["+pclk=stopped_early", "+start=held", "+reset_cycle=3900", "+testing=u_upbuf2,u_upbuf4,u_dnbuf"],
        # G1 on the mailbox, with G0 and G2 already done
        ["+pclk=running", "+start=cleared", "+reset_cycle=7300", "+testing=u_mailbox"],
        ["+pclk=stopped_late", "+start=held", "+reset_cycle=7601", "+testing=u_mailbox"],
        ["+pclk=stopped_early", "+start=held", "+reset_cycle=7902", "+testing=u_mailbox"],
    ],
}

# Each mutant changes one statement of the design (every copy of it) and
# must make its bench fail
MUTANTS = [
    ("tb_sram", "rtl/sshub_sram.sv", "dout <= din;", "dout <= macro_dout;"),
    ("tb_sram", "rtl/sshub_sram.sv", ".A_BIST_EN   (bist_en),", ".A_BIST_EN   (1'b0),"),
    ("tb_rstctl", "rtl/sshub_rstctl.sv", "end else if (phy_quiet) begin", "end else begin"),
    ("tb_rstctl", "rtl/sshub_rstctl.sv", "pkt_q  <= func_next && !up_reset;", "pkt_q  <= func_next;"),
    ("tb_rstctl", "rtl/sshub_rstctl.sv", "assign func_rst_n    = test_mode ? rst_pad_n : func_q;", "assign func_rst_n    = func_q;"),
    ("tb_tap", "rtl/sshub_tap.sv", "IDCODE         = 32'h15B5_0001;", "IDCODE         = 32'h15B5_0003;"),
    ("tb_tap", "rtl/sshub_tap.sv", "SELECT_IR:  state_next = tms ? RESET     : CAPTURE_IR;", "SELECT_IR:  state_next = tms ? SELECT_DR : CAPTURE_IR;"),
    ("tb_tap", "rtl/sshub_tap.sv", "dr_shifted[16] = sel_bsr ? tdi : dr[17];", "dr_shifted[16] = dr[17];"),
    ("tb_tap", "rtl/sshub_tap.sv", "end else if (ack_sync) begin", "end else if (1'b0) begin"),
    ("tb_tap", "rtl/sshub_tap.sv", "tdo_en <= (state_next == SHIFT_DR) || (state_next == SHIFT_IR);", "tdo_en <= (state_next == SHIFT_DR) || (state == SHIFT_IR);"),
    ("tb_mbist", "rtl/sshub_mbist_group.sv", "assign down         = (element == 3'd3) || (element == 3'd4);", "assign down         = (element == 3'd3);"),
    ("tb_mbist", "rtl/sshub_mbist_group.sv", "fail_addr  <= check_addr[1];", "fail_addr  <= check_addr[0];"),
    ("tb_mbist", "rtl/sshub_mbist_group.sv", "if (flush_count == 3'd1) begin", "if (flush_count == 3'd0) begin"),
    ("tb_mbist", "rtl/sshub_mbist_group.sv", "assign last_element = (element == 3'd5);", "assign last_element = (element == 3'd4);"),
    ("tb_mbist", "rtl/sshub_mbist.sv", "if (wait_count == 3'd3) begin", "if (wait_count == 3'd0) begin"),
    ("tb_mbist", "rtl/sshub_mbist.sv", "tail_count <= 5'd16;", "tail_count <= 5'd15;"),
    ("tb_mbist", "rtl/sshub_mbist.sv", "taken  <= 1'b1;\n      ack    <= 1'b0;", "taken  <= 1'b0;\n      ack    <= 1'b0;"),
]

VERILATOR = [
    "verilator", "--binary", "--timing", "-j", "2", "--threads", "1",
    "--timescale", "1ns/1ps", "--assert", "-Wno-fatal",
    "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC",
]

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def build(bench, rtl, work):
    """Compile one bench against the RTL in rtl; return the executable or None."""
    work.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / f) for f in MODELS]
    sources += [str(rtl / Path(f).relative_to("rtl")) for f in BENCHES[bench]]
    sources.append(str(ROOT / "tests" / "unit" / "infra" / f"{bench}.sv"))
    command = VERILATOR + ["--top-module", bench, "-Mdir", str(work)] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return work / f"V{bench}"


def run(executable, args=()):
    """Run one bench; return (passed, failed, output) with failed set on a crash."""
    try:
        result = subprocess.run([str(executable), *args], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return 0, 1, "time-out"
    output = result.stdout + result.stderr
    match = CLOSING.search(result.stdout)
    if match is None or result.returncode != 0:
        return 0, max(1, int(match.group(2)) if match else 1), output
    return int(match.group(1)), int(match.group(2)), output


def regular(selected, rtl):
    total_passed = 0
    total_failed = 0
    # Keep the builds of another RTL tree apart from those of rtl/
    if rtl == ROOT / "rtl":
        build_root = BUILD
    else:
        print(f"RTL from {rtl}")
        build_root = BUILD / ("rtl_" + hashlib.sha1(str(rtl).encode()).hexdigest()[:8])
    for bench in selected:
        print(f"building {bench}", flush=True)
        executable = build(bench, rtl, build_root / bench)
        if executable is None:
            print(f"{bench}: build failed")
            total_failed += 1
            continue
        passed = 0
        failed = 0
        for args in RUNS.get(bench, [[]]):
            print(" ".join([f"running {bench}", *args]), flush=True)
            run_passed, run_failed, output = run(executable, args)
            for line in output.splitlines():
                if not line.startswith("- "):
                    print(f"  {line}")
            passed += run_passed
            failed += run_failed
        print(f"{bench}: {passed} passed, {failed} failed", flush=True)
        total_passed += passed
        total_failed += failed
    print(f"{total_passed} passed, {total_failed} failed")
    return total_failed


def mutants():
    """Show that every bench fails on a broken design."""
    survivors = 0
    for index, (bench, path, old, new) in enumerate(MUTANTS):
        work = BUILD / "mutant" / str(index)
        if work.exists():
            shutil.rmtree(work)
        (work / "rtl").mkdir(parents=True)
        for source in (ROOT / "rtl").glob("*.sv"):
            shutil.copy(source, work / "rtl" / source.name)
        text = (work / path).read_text()
        if old not in text:
            print(f"mutant {index}: text not found in {path}")
            survivors += 1
            continue
        (work / path).write_text(text.replace(old, new))
        print(f"mutant {index} ({bench}, {path}): {new.splitlines()[0].strip()}", flush=True)
        executable = build(bench, work / "rtl", work / "obj")
        if executable is None:
            print("  build failed, mutant not judged")
            survivors += 1
            continue
        passed, failed, _ = run(executable)
        verdict = "killed" if failed > 0 else "SURVIVED"
        print(f"  {passed} passed, {failed} failed: {verdict}", flush=True)
        if failed == 0:
            survivors += 1
    print(f"{len(MUTANTS) - survivors} killed, {survivors} survived")
    return survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", help="benches to run, by default " + " ".join(DEFAULT_BENCHES))
    parser.add_argument("--bench", action="append", default=[], help="a bench to run, as the positional list")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL directory to build against, rtl/ by default")
    parser.add_argument("--mutants", action="store_true", help="run the design mutants instead")
    options = parser.parse_args()
    benches = options.benches + options.bench or DEFAULT_BENCHES
    for bench in benches:
        if bench not in BENCHES:
            parser.error(f"unknown bench {bench}")
    rtl = options.rtl.resolve()
    if not rtl.is_dir():
        parser.error(f"no RTL directory {rtl}")
    if options.mutants and rtl != ROOT / "rtl":
        parser.error("the mutants are made from rtl/ only")
    if shutil.which("verilator") is None:
        print("verilator not found")
        return 1
    if options.mutants:
        return 1 if mutants() else 0
    return 1 if regular(benches, rtl) else 0


if __name__ == "__main__":
    sys.exit(main())

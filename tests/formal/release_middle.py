#!/usr/bin/env python3
# Proof that a slice's middle release register holds zero while its gate is shut
#
# For each engine number, wraps the level's slice with the core reset
# synchronizer (asynchronous assertion, release on a clock edge, as in
# primdist), binds tests/formal/release_middle_props.sv into it and proves
# the assertion by k-induction with SymbiYosys, with the clock gates' latch
# model and a register file whose read data are free. Only a proof passes:
# a failed base case, a failed induction, a time-out or an error fails.
# With --expect-fail the run must end in a counterexample of that assertion
# instead (the self-test on a spoiled copy).

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROPS = os.path.join(HERE, "release_middle_props.sv")
REGFILE = os.path.join(HERE, "regfile_free.v")
RTL_FILES = ["reset_sync.sv", "clock_gate.sv", "sram_1r1w.sv", "work_fifo.sv",
             "request_queue.sv", "hop_station.sv", "slice.sv"]
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*(//.*)?$")


# Write a top that drives the slice's reset from the core reset synchronizer
# and takes every other slice port as its own
def write_wrapper(slice_file, path, engine, orq_depth):
    text = open(slice_file).read()
    start = re.search(r"^module\s+slice\s*#\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"release middle: FAIL no 'module slice #(' in {slice_file}")
    body = text[start.end():]
    ports_open = body.index(") (")
    ports_close = body.index(");", ports_open)
    ports = []
    for line in body[ports_open + 3:ports_close].splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            raise SystemExit(f"release middle: FAIL a port line of {slice_file} not read: {line.strip()}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    names = [name for _, _, name in ports]
    for needed in ("clk", "rst", "scan_en", "release_data"):
        if needed not in names:
            raise SystemExit(f"release middle: FAIL slice has no port {needed}")
    lines = []
    for direction, width, name in ports:
        if name == "rst":
            lines.append("  input  logic core_rst_n")
        else:
            lines.append(f"  {direction:6} logic {width} {name}".rstrip())
    with open(path, "w") as handle:
        handle.write("// Written by tests/formal/release_middle.py\n")
        handle.write("module release_middle_top (\n" + ",\n".join(lines) + "\n);\n")
        handle.write("  logic rst;\n")
        handle.write("  reset_sync u_core_reset (.clk (clk), .rst_n (core_rst_n), .rst (rst));\n")
        handle.write(f"  slice #(.ENGINE ({engine}), .ORQ_DEPTH ({orq_depth})) u_slice (.*);\n")
        handle.write("endmodule\n")
    return len(ports)


# Write the SymbiYosys job of one engine
def write_job(path, sources, wrapper, icg, depth):
    files = [REGFILE, icg, PROPS, wrapper] + sources
    names = [os.path.basename(f) for f in files]
    if len(set(names)) != len(names):
        raise SystemExit("release middle: FAIL two inputs share a file name")
    slang = " ".join(os.path.basename(f) for f in sources + [PROPS, wrapper])
    with open(path, "w") as handle:
        handle.write("# Written by tests/formal/release_middle.py\n")
        handle.write(f"[options]\nmode prove\ndepth {depth}\nmulticlock on\n\n")
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\n")
        handle.write(f"read_verilog -sv {os.path.basename(REGFILE)}\n")
        handle.write(f"read_verilog -sv {os.path.basename(icg)}\n")
        handle.write(f"read_slang --top release_middle_top {slang}\n")
        handle.write("prep -top release_middle_top\n")
        handle.write("flatten\n")
        # Keep only this proof's assertion; the RTL's own assertions are
        # checked by the testbench and need the block's environment
        handle.write("chformal -assert -remove * a:src=*release_middle_props.sv* %d\n")
        handle.write("select -assert-count 1 t:$check r:FLAVOR=assert %i\n")
        handle.write("select -assert-count 1 t:$check r:FLAVOR=assume %i\n\n")
        handle.write("[files]\n" + "\n".join(os.path.abspath(f) for f in files) + "\n")


def main():
    parser = argparse.ArgumentParser(description="prove the middle release register's invariant")
    parser.add_argument("--rtl", required=True, help="folder of the level's RTL")
    parser.add_argument("--icg", required=True, help="model of the clock gate cell")
    parser.add_argument("--work", required=True, help="folder for the jobs")
    parser.add_argument("--engines", default="0,1,2,3,4,5,6,7")
    parser.add_argument("--orq-depth", type=int, default=8)
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--label", default="")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()

    label = arguments.label or arguments.rtl
    arguments.work = os.path.abspath(arguments.work)
    sources = [os.path.join(arguments.rtl, name) for name in RTL_FILES]
    for path in sources + [arguments.icg, PROPS, REGFILE]:
        if not os.path.isfile(path):
            print(f"release middle: FAIL {label}: missing {path}")
            return 1
    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)

    failed = []
    for engine in [int(e) for e in arguments.engines.split(",")]:
        folder = os.path.join(arguments.work, f"engine{engine}")
        os.makedirs(folder)
        wrapper = os.path.join(folder, "release_middle_top.sv")
        count = write_wrapper(os.path.join(arguments.rtl, "slice.sv"), wrapper, engine, arguments.orq_depth)
        job = os.path.join(folder, "proof.sby")
        write_job(job, sources, wrapper, arguments.icg, arguments.depth)
        log = os.path.join(folder, "proof.log")
        try:
            with open(log, "w") as handle:
                code = subprocess.run(["sby", "-f", job], stdout=handle, stderr=subprocess.STDOUT,
                                      cwd=folder, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
        text = open(log).read()
        done = re.search(r"DONE \((\w+), rc=(\d+)\)", text)
        status = done.group(1) if done else "no result"
        proved = code == 0 and status == "PASS" and "successful proof by k-induction" in text
        counter = re.search(r"failed assertion \S+ at (release_middle_props\.sv:\d+)\S* step (\d+)", text)
        if code is None:
            verdict, detail = False, f"timed out after {arguments.timeout} s"
        elif arguments.expect_fail:
            verdict = status == "FAIL" and counter is not None and "basecase" in text
            detail = (f"counterexample at step {counter.group(2)} ({counter.group(1)})" if counter
                      else f"ended {status} without a counterexample of the invariant")
        else:
            verdict = proved
            detail = "proved by k-induction" if proved else f"ended {status} (exit {code})"
        print(f"release middle: {label} ENGINE={engine}: {count} slice ports, {detail}, "
              f"{'as expected' if verdict else 'NOT as expected'}")
        if not verdict:
            failed.append(engine)
            print("  " + "\n  ".join(line for line in text.splitlines()
                                     if "summary" in line or "ERROR" in line or "rror:" in line))

    want = "a counterexample" if arguments.expect_fail else "a proof"
    if failed:
        print(f"release middle: FAIL {label}: engines {','.join(map(str, failed))} gave no {want[2:]}")
        return 1
    print(f"release middle: PASS {label}: every engine gave {want}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

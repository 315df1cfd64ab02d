#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

import numpy as np

sys.dont_write_bytecode = True
import golden  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "fft" / "unit"
VECTORS = BUILD / "vectors"
SIMULATOR_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t:|Verilator: )")
SOURCES = [
    "rtl/ce_fft_twiddle_rom.sv",
    "rtl/ce_fft_twiddle.sv",
    "rtl/ce_fft_multiplier.sv",
    "rtl/ce_fft_butterfly.sv",
    "rtl/ce_window.sv",
    "rtl/ce_fft.sv",
    "tests/unit/ce_fft/ce_clock_gate.sv",
    "tests/unit/ce_fft/ce_fft_tb.sv",
]
I0, I1, W = 0, 1, 2


def write_words(path, samples):
    path.write_text("".join(f"{golden.to_word(s) if isinstance(s, tuple) else s:08x}\n" for s in samples))


def ingest_buffer(rng, tone_i, tone_q):
    signs = rng.choice([-1, 1], size=(golden.BAND, 2))
    words = [golden.to_word(golden.despread(int(i), int(q), int(a), int(b)))
             for i, q, (a, b) in zip(tone_i, tone_q, signs)]
    # addresses beyond the band hold whatever the buffer held before
    return words + [int(v) for v in rng.integers(0, 1 << 32, golden.POINTS - golden.BAND)]


class Schedule:
    def __init__(self):
        self.steps = []
        self.banks = [[(0, 0)] * golden.POINTS for _ in range(3)]

    def run(self, inverse, odd_port=0, pre=0, post=0, source=I0, destination=W,
            load=None, gap=0, busy_start=0):
        index = len(self.steps)
        if load is not None:
            write_words(VECTORS / f"load_{index}.hex", load)
            self.banks[source] = [golden.from_word(w) for w in load]
        if inverse:
            result = golden.inverse(self.banks[source])
        else:
            result = golden.forward(self.banks[source], odd_port, pre, post)
        self.banks[destination] = result
        write_words(VECTORS / f"expect_{index}.hex", result)
        self.steps.append(f"{index} {inverse} {odd_port} {pre} {post} {source} {destination} "
                          f"{int(load is not None)} 1 {gap} {busy_start}")

    def symbol(self, comb0, comb1, pre, post, gaps):
        self.run(1, source=I0, destination=W, load=comb0, gap=gaps[0])
        self.run(1, source=I1, destination=I0, load=comb1, gap=gaps[1])
        self.run(0, 0, pre, post, source=W, destination=I1, gap=gaps[2])
        self.run(0, 1, pre, post, source=W, destination=W, gap=gaps[3])
        self.run(0, 0, pre, post, source=I0, destination=I1, gap=gaps[4])
        self.run(0, 1, pre, post, source=I0, destination=W, gap=gaps[5])


def build_cases():
    rng = np.random.default_rng(2024)
    schedule = Schedule()

    # random tones, random window, back-to-back starts and short gaps
    tones = rng.integers(-2048, 2048, size=(4, golden.BAND))
    pre = int(rng.integers(1, 100))
    post = int(rng.integers(1, 129 - pre))
    schedule.symbol(ingest_buffer(rng, tones[0], tones[1]), ingest_buffer(rng, tones[2], tones[3]),
                    pre, post, gaps=(0, 0, 3, 0, 1, 0))

    # full-scale tones of one phase: the largest impulse, then the window edges
    full = np.full(golden.BAND, -2048)
    comb = [golden.to_word((4096, 0))] * golden.BAND + [0xFFFFFFFF] * (golden.POINTS - golden.BAND)
    schedule.symbol(comb, ingest_buffer(rng, full, full), 0, 128, gaps=(2, 0, 0, 0, 0, 0))
    schedule.run(0, 0, 127, 1, source=W, destination=I1)
    schedule.run(0, 1, 64, 64, source=I0, destination=I0)

    # delayed impulses near both window edges
    for delay in (0, 5, 127, 128, 200, 255):
        phase = np.exp(2j * np.pi * delay * np.arange(golden.BAND) / golden.POINTS) * 4095
        comb = [golden.to_word((int(round(v.real)), int(round(v.imag)))) for v in phase]
        schedule.run(1, source=I0, destination=W, load=comb + [0] * (golden.POINTS - golden.BAND))
        schedule.run(0, int(delay >= 128), 8, 24, source=W, destination=I1)

    # raw 16-bit words pin the intermediate widths and the 16-bit wrap of results
    raw = [int(v) for v in rng.integers(0, 1 << 32, golden.POINTS)]
    schedule.run(1, source=I1, destination=W, load=raw, busy_start=300)
    schedule.run(0, 1, 30, 90, source=W, destination=W, load=raw, busy_start=1000)
    schedule.run(0, 0, 0, 128, source=I0, destination=I1, load=raw)
    return schedule.steps


def judge(run, step_count):
    # Verilator reports $finish and its run summary after the bench's last
    # line, so those lines are set aside and every other line is read.
    lines = run.stdout.splitlines() + run.stderr.splitlines()
    bench_lines = [line for line in lines if not SIMULATOR_LINE.match(line)]
    faults = []
    if run.returncode != 0:
        faults.append(f"simulator exit code {run.returncode}")
    for line in lines:
        if "BENCH FAIL" in line or line.startswith(("%Error", "%Warning", "%Fatal")) or "Assertion failed" in line:
            faults.append(line)
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or bench_lines.count("BENCH PASS") != 1:
        faults.append("the bench's last line is not its one BENCH PASS")
    if f"steps {step_count}, errors 0" not in bench_lines:
        faults.append(f"no line 'steps {step_count}, errors 0'")
    if not any(line.startswith("FIGURE transform_cycles ") for line in bench_lines):
        faults.append("no FIGURE transform_cycles line")
    return faults


def main():
    global BUILD, VECTORS
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=BUILD, help="folder for vectors and the simulator")
    BUILD = parser.parse_args().build.resolve()
    VECTORS = BUILD / "vectors"

    VECTORS.mkdir(parents=True, exist_ok=True)
    golden.self_check()
    steps = build_cases()
    (VECTORS / "steps.txt").write_text("\n".join(steps) + "\n")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                    "--top-module", "ce_fft_tb", "--Mdir", str(BUILD / "obj"), "-o", "ce_fft_tb",
                    *SOURCES], cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(BUILD / "obj" / "ce_fft_tb"), f"+vectors={VECTORS}"],
                         cwd=ROOT, capture_output=True, text=True)
    print(run.stdout, end="")
    print(run.stderr, end="", file=sys.stderr)

    faults = judge(run, len(steps))
    for fault in faults:
        print(f"UNIT FAIL {fault}")
    print("UNIT FAIL ce_fft" if faults else "UNIT PASS ce_fft")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

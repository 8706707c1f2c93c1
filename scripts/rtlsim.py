import json
import os
import subprocess

from checklib import FLOW_HOME, ROOT, CheckError

NODE = 1
OPERATIONS = {"write": 1, "read": 2}
# The clock gate's function is a state table, which read_liberty leaves out.
ICG_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def write_stimulus(work, core_cycles, core_reset, adc_word, ring_cycles, ring_reset, packets):
    with open(os.path.join(work, "core.hex"), "w") as output:
        for n in range(core_cycles):
            reset_n = 1 if n >= core_reset else 0
            valid, data = adc_word(n)
            output.write(f"{(reset_n << 41) | (valid << 40) | data:011x}\n")
    ring = [(1 if k >= ring_reset else 0, 0, 0) for k in range(ring_cycles)]
    for start, operation, address, data in packets:
        command = (NODE << 4) | OPERATIONS[operation]
        packet = [command, address >> 8, address & 0xFF] + [(data >> shift) & 0xFF for shift in (24, 16, 8, 0)] + [0]
        for k, byte in enumerate(packet):
            ring[start + k] = (1, 1, byte)
    with open(os.path.join(work, "ring.hex"), "w") as output:
        for reset_n, valid, byte in ring:
            output.write(f"{(reset_n << 9) | (valid << 8) | byte:03x}\n")


def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, path) for path in design["files"]]
    files.append(os.path.join(ROOT, "rtl", "macro_models", "fakeregfile_128x64.sv"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    return files


def strip_specify(source, copy):
    # Icarus cannot parse the kit model's specify block, so it compiles a run-time copy without it.
    if not os.path.isfile(source):
        raise CheckError(f"missing {source}")
    with open(source) as original, open(copy, "w") as output:
        skipping = False
        for line in original:
            if line.strip().startswith("specify"):
                skipping = True
            if not skipping:
                output.write(line)
            if line.strip().startswith("endspecify"):
                skipping = False
    return copy


def models(work):
    table = strip_specify(os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "fakeram7_64x21.v"),
                          os.path.join(work, "fakeram7_64x21.v"))
    gate = os.path.join(work, "icg_model.v")
    with open(gate, "w") as output:
        output.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_R"))
    return [table, gate]


def run(work, bench, top, arguments, timeout):
    program = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", top, bench] + sources() + models(work)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600, cwd=work)
    except FileNotFoundError:
        raise CheckError("iverilog is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError("iverilog ran past 600 s")
    if result.returncode != 0:
        raise CheckError(f"iverilog failed: {result.stderr.strip()[-800:]}")
    try:
        result = subprocess.run(["vvp", "-n", program] + arguments, capture_output=True, text=True,
                                timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s")
    log = os.path.join(work, f"{top}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout, result.returncode, log

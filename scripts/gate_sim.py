# Gate-level simulation runs

import os
import shlex
import signal
import subprocess
import threading
import time

SRAM_MASTERS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def kit_models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    srams = os.path.join(kit, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v")]
    files += [os.path.join(srams, f"{master}.v") for master in SRAM_MASTERS]
    files.append(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


def write_file_list(path, netlist, bench, plusargs):
    """List the kit models as libraries, then the netlist, the bench and the plusargs."""
    models = kit_models()
    for model in models:
        if not os.path.isfile(model):
            raise FileNotFoundError(f"kit model {model} is missing")
    with open(path, "w") as out:
        for model in models:
            out.write(f"-v {model}\n")
        out.write(f"{netlist}\n{bench}\n")
        for name, value in plusargs:
            out.write(f"+{name}={value}\n")


def run(command, file_list, log_path, timeout_s, pass_line, prefix):
    """Run the simulator on a file list, echo what the bench prints, and pass only on exit 0 with the pass line."""
    arguments = shlex.split(command) + ["-f", file_list]
    print(f"{prefix}: running {' '.join(arguments)}", flush=True)
    started = time.time()
    seen_pass = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        timer = threading.Timer(timeout_s, lambda: os.killpg(process.pid, signal.SIGKILL))
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith(prefix) or pass_line in line or "FAIL" in line or "rror" in line:
                    print(line.rstrip(), flush=True)
                if line.strip() == pass_line:
                    seen_pass = True
            status = process.wait()
        finally:
            timer.cancel()
    elapsed = time.time() - started
    if status < 0:
        print(f"{prefix}: simulation stopped after {elapsed:.0f} s (limit {timeout_s} s)", flush=True)
        return False
    print(f"{prefix}: simulation took {elapsed:.1f} s, exit {status}, log {log_path}", flush=True)
    if status != 0:
        return False
    if not seen_pass:
        print(f"{prefix}: the bench did not report {pass_line}", flush=True)
        return False
    return True

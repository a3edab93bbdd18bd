# Formal proofs of the surviving mutants with Yosys and SymbiYosys

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELLS = "tests/cases/mutants/cells.sv"
SOLVER = "yices"
MACRO_PORTS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
DESIGN_FILES = []


def rtl_files(replace=None, extra=()):
    """The RTL in elaboration order, with one file swapped for a mutant copy. A derivative's design file gives its
    own list, in which copies of some modules stand in for those of rtl/."""
    if DESIGN_FILES:
        files = list(DESIGN_FILES)
    else:
        names = sorted(name for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
        files = ["rtl/pucch_pkg.sv"] + [f"rtl/{name}" for name in names if name != "pucch_pkg.sv"]
    if replace:
        original, copy = replace
        if original not in files:
            raise ValueError(f"{original} is not an RTL file")
        files = [copy if name == original else name for name in files]
    return files + [CELLS] + list(extra)


def check_files(files):
    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise FileNotFoundError(f"{name} is missing")


def module_name(path):
    match = re.search(r"^module\s+(\w+)", open(os.path.join(ROOT, path)).read(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path} declares no module")
    return match.group(1)


def read_design(files, top, parameters, free_clocks=(), instance=None):
    """Yosys commands that elaborate one copy flat, without the RTL's own assertions, with memories as flip-flops,
    clock gates as enables and unknown values as 0. With an instance, the last file is that instance's mutant copy."""
    options = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    paths = " ".join(os.path.join(ROOT, name) for name in (files[:-1] if instance else files))
    script = [f"read_slang {paths} --top {top} {options} --best-effort-hierarchy"]

    # Elaborate the mutant copy on its own and put it in place of the one instance
    if instance:
        copy = module_name(files[-1])
        support = " ".join(os.path.join(ROOT, name) for name in ["rtl/pucch_pkg.sv", CELLS, files[-1]])
        script += [f"read_slang {support} --top {copy} --best-effort-hierarchy", f"chtype -set {copy} {top}/{instance}"]

    # Nested clock gates need one pass for each level
    script += [f"hierarchy -top {top}", "proc", "flatten", "chformal -remove", "memory -nomap", "memory_map",
               "opt_clean"] + ["formalff -declockgate", "opt_clean"] * 4

    # Free the registers of another clock, which keeps no fixed ratio to the proof's clock
    script += [f"cutpoint w:{clock} %co:+[CLK] t:* %i" for clock in free_clocks]
    return script + ["setundef -zero", "opt_clean"]


def ports(rtlil, module):
    """Input and output ports of a module in an RTLIL file, as (name, width) lists."""
    inputs, outputs = [], []
    found = inside = False
    for line in open(rtlil):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1] == "\\" + module
            found = found or inside
        elif words[0] == "end" and inside:
            break
        elif inside and words[0] == "wire":
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            name = words[-1].lstrip("\\")
            if "input" in words:
                inputs.append((name, width))
            elif "output" in words:
                outputs.append((name, width))
    if not found:
        raise ValueError(f"module {module} not found in {rtlil}")
    return inputs, outputs


def register_wires(rtlil, module):
    """Names of the wires that flip-flops drive in a module, and of those whose flip-flops have an asynchronous
    reset."""
    driven, with_reset = set(), set()
    blocks = []
    for line in open(rtlil):
        words = line.split()
        if not words:
            continue
        if words[0] in ("module", "cell", "process", "switch"):
            blocks.append(words[:2])
        elif words[0] == "end":
            blocks.pop()
        elif len(blocks) == 2 and blocks[0] == ["module", "\\" + module] and words[:2] == ["connect", "\\Q"]:
            names = re.findall(r"\\(\S+)", line.split("\\Q", 1)[1])
            driven.update(names)
            if blocks[1][1] in ("$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
                with_reset.update(names)
    return driven, with_reset


def plain(name):
    """A Verilog name for an exposed signal, such as u_walker_cur_valid for u_walker.cur_valid."""
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def pattern(name):
    """A selection pattern for one wire; brackets would be read as character sets."""
    return re.sub(r"[\[\]]", "?", name)


def declare(kind, name, width):
    return f"  {kind} [{width - 1}:0] {name}" if width > 1 else f"  {kind} {name}"


def run_yosys(folder, name, script):
    with open(os.path.join(folder, name + ".ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    log = os.path.join(folder, name + ".log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, name + ".ys")], stdout=out,
                                stderr=subprocess.STDOUT, cwd=ROOT, timeout=900)
    if result.returncode != 0:
        raise RuntimeError(f"elaboration failed, see {log}")


def prepare(proof, folder, mutant, single):
    """Elaborate the original and the mutant copy and write them for the prover. Returns the registers that the
    mutant copy reads from the original, which the proof compares."""
    parameters = proof.get("parameters", {})
    extra = proof.get("sources", [])
    gold_files = rtl_files(extra=extra)
    check_files(gold_files)
    script = read_design(gold_files, proof["scope"], parameters, proof.get("free_clocks", []))
    script += [f"rename {proof['scope']} gold"]
    copies = ["gold"]
    if not single:
        if proof.get("free_clocks"):
            raise ValueError("free clocks would give the two copies different values")
        instance = proof.get("instance")
        gate_files = gold_files + [mutant] if instance else rtl_files((proof["replace"], mutant), extra)
        check_files(gate_files)
        script += ["design -stash gold"]
        script += read_design(gate_files, proof["scope"], parameters, instance=instance)
        script += [f"rename {proof['scope']} gate", "design -stash gate",
                   "design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate"]
        copies.append("gate")
    base = os.path.join(folder, "base.il")
    listing = os.path.join(folder, "listing.il")
    script += [f"write_rtlil {base}", "expose -dff", f"write_rtlil {listing}"]
    run_yosys(folder, "elaborate", script)

    # Find the registers of both copies
    registers = {}
    for copy in copies:
        module_ports = {name for name, _ in ports(base, copy)[1]}
        registers[copy] = [name for name, _ in ports(listing, copy)[1]
                           if name not in module_ports and not name.endswith(".u_proof.read_word")]
    differ = set(proof.get("differ", []))
    missing = differ - set(registers["gold"]) - {name for name, _ in ports(base, "gold")[1]}
    if missing:
        raise ValueError(f"no register {', '.join(sorted(missing))} in {proof['scope']}")
    abstract = set(proof.get("abstract", []))
    missing = abstract - set(registers["gold"])
    if missing:
        raise ValueError(f"no register {', '.join(sorted(missing))} in {proof['scope']}")
    merged = [] if single else [name for name in registers["gold"]
                                if name in registers["gate"] and name not in differ | abstract]

    # Let the mutant copy read the original's registers, each of which it must compute alike
    # This is speculative reduction: identical logic then works on identical values and the solver merges it.
    script = [f"read_rtlil {base}"]
    for name in sorted(abstract):
        script += [f"expose -input {copy}/w:{pattern(name)}" for copy in copies]
    for name in merged:
        script.append(f"expose -cut gate/w:{pattern(name)}")
    for copy in copies:
        script += [f"select -set read_words {copy}/w:*.u_proof.read_word", "expose -input @read_words",
                   f"expose -dff {copy}"]
        script += [f"expose {copy}/w:*.u_proof.{port}" for port in MACRO_PORTS]
        script += [f"expose {copy}/w:{pattern(name)}" for name in proof.get("expose", [])]
    prepared = os.path.join(folder, "prepared.il")
    script.append(f"write_rtlil {prepared}")
    run_yosys(folder, "prepare", script)
    if not single:
        cut = {name[:-2] for name, _ in ports(prepared, "gate")[0] if name.endswith(".i")}
        if cut != set(merged):
            raise RuntimeError(f"{len(cut)} registers cut for {len(merged)} shared, see {folder}/prepare.log")
    return prepared, merged


def start_lines(proof):
    """A cycle count and the resets, held low for the first cycles as the bench does."""
    clock = plain(proof.get("clock", "clk"))
    resets = proof["reset"] if isinstance(proof["reset"], list) else [proof["reset"]]
    lines = ["  reg [7:0] cycle = 8'd0;", f"  always @(posedge {clock}) if (cycle != 8'd255) cycle <= cycle + 8'd1;", ""]
    lines += [f"  always @* if (cycle < 8'd{proof['reset_cycles']}) assume ({plain(reset)} == 1'b0);" for reset in resets]
    return lines + [""]


def macro_lines(outputs):
    """Macro ports must match whenever the macro uses them, since both copies read the same free words."""
    lines = []
    for name, _ in outputs:
        if not name.endswith(".u_proof.A_MEN"):
            continue
        macro = plain(name[:-len("A_MEN")]) + "_"
        gold = {port: f"gold_{macro}{port}" for port in MACRO_PORTS}
        gate = {port: f"gate_{macro}{port}" for port in MACRO_PORTS}
        lines += ["  always @* begin",
                  f"    {macro}enable: assert ({gold['A_MEN']} == {gate['A_MEN']});",
                  f"    if ({gold['A_MEN']}) begin",
                  f"      {macro}write: assert ({gold['A_WEN']} == {gate['A_WEN']});",
                  f"      {macro}read: assert ({gold['A_REN']} == {gate['A_REN']});",
                  f"      {macro}address: assert ({gold['A_ADDR']} == {gate['A_ADDR']});",
                  "    end",
                  f"    if ({gold['A_MEN']} && {gold['A_WEN']}) begin",
                  f"      {macro}mask: assert ({gold['A_BM']} == {gate['A_BM']});",
                  f"      {macro}data: assert (({gold['A_DIN']} & {gold['A_BM']}) == ({gate['A_DIN']} & {gate['A_BM']}));",
                  "    end",
                  "  end", ""]
    return lines


def write_miter(path, proof, prepared, merged, rules, single):
    """The miter: both copies on shared inputs, the reset, a shared start state and the compared signals. For the
    proof of an assumption, the original alone with its rules."""
    inputs, gold_outputs = ports(prepared, "gold")
    gate_inputs, gate_outputs = ([], []) if single else ports(prepared, "gate")
    gate_names = {name for name, _ in gate_outputs}
    abstract = set(proof.get("abstract", []))
    own = [(name, width) for name, width in inputs if name in abstract]
    title = "Single copy for the proof of an assumption" if single else "Miter of the original and the mutant copy"
    lines = [f"// {title}", "", "`default_nettype none", "", "module miter ("]
    lines.append(",\n".join([declare("input", plain(name), width) for name, width in inputs] +
                            [declare("input", "other_" + plain(name), width) for name, width in own]))
    lines += [");", ""]
    for name, width in gold_outputs:
        lines.append(declare("wire", "gold_" + plain(name), width) + ";")
    for name, width in gate_outputs:
        lines.append(declare("wire", "gate_" + plain(name), width) + ";")
    lines.append("")
    lines += start_lines(proof)
    if rules:
        lines += [f"`include \"{rules}\"", ""]
    connections = [f"    .\\{name} ({plain(name)})" for name, _ in inputs]
    connections += [f"    .\\{name} (gold_{plain(name)})" for name, _ in gold_outputs]
    lines += ["  gold u_gold (", ",\n".join(connections), "  );", ""]
    if not single:
        # An abstract register of the mutant copy takes the original's free value where the rules share it
        connections = []
        for name, _ in gate_inputs:
            if name.endswith(".i"):
                connections.append(f"    .\\{name} (gold_{plain(name[:-2])})")
            elif name in abstract:
                connections.append(f"    .\\{name} (shared_{plain(name)} ? {plain(name)} : other_{plain(name)})")
            else:
                connections.append(f"    .\\{name} ({plain(name)})")
        connections += [f"    .\\{name} (gate_{plain(name)})" for name, _ in gate_outputs]
        lines += ["  gate u_gate (", ",\n".join(connections), "  );", ""]
    compared = 0
    if not single:
        # Start the registers without reset in the same state, which both copies' reset leaves alone
        # Registers with a reset show their reset value at the start, so the mutant copy's own stays free.
        base = os.path.join(os.path.dirname(path), "base.il")
        gold_driven, gold_reset = register_wires(base, "gold")
        gate_driven, gate_reset = register_wires(base, "gate")
        shared = [name for name, _ in gold_outputs if name in gate_names and name in gold_driven & gate_driven
                  and name not in gold_reset | gate_reset]
        lines.append("  always @* if ($initstate) begin")
        lines += [f"    assume (gold_{plain(name)} == gate_{plain(name)});" for name in shared]
        lines += ["  end", ""]

        # Compare the outputs and the shared registers
        module_ports = [name for name, _ in ports(base, "gold")[1]]
        differ = set(proof.get("differ", []))
        checked = [name for name in module_ports if name in gate_names and name not in merged + list(differ)] + merged
        lines.append("  always @* begin")
        lines += [f"    same_{plain(name)}: assert (gold_{plain(name)} == gate_{plain(name)});" for name in checked]
        lines += ["  end", ""]
        lines += macro_lines(gold_outputs)
        compared = len(checked)
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return compared


def run_prover(folder, depth, budget, files):
    """Run the prover in BMC and k-induction; return its status, seconds and induction length. Flat, the logic that
    both copies share merges into one."""
    job = os.path.join(folder, "proof.sby")
    text = ["[options]", "mode prove", f"depth {depth}", f"timeout {budget}", "",
            "[engines]", f"smtbmc {SOLVER}", "",
            "[script]", "read_rtlil prepared.il", "read_verilog -formal -sv miter.sv", "prep -top miter",
            "flatten", "opt_merge", "opt_clean", "",
            "[files]"] + files
    with open(job, "w") as out:
        out.write("\n".join(text) + "\n")
    started = time.monotonic()
    log = os.path.join(folder, "prover.log")
    try:
        with open(log, "w") as out:
            subprocess.run(["sby", "-f", job], stdout=out, stderr=subprocess.STDOUT, cwd=folder, timeout=budget + 120)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.monotonic() - started, None, log
    seconds = time.monotonic() - started
    status_file = os.path.join(folder, "proof", "status")
    status = open(status_file).read().split()[0] if os.path.isfile(status_file) else "ERROR"
    last_step = None
    for line in open(log):
        match = re.search(r"induction: .*Trying induction in step (\d+)", line)
        if match:
            last_step = int(match.group(1))
    return status, seconds, None if last_step is None else depth - last_step, log


def failed_checks(log):
    """Names of the failed assertions in the prover's log."""
    names = []
    for line in open(log):
        match = re.search(r"failed assertion miter\.(\S+)", line)
        if match and match.group(1) not in names:
            names.append(match.group(1))
    return names


def prove(proof, broken, budget):
    """One proof; returns the prover's status, PASS only when proved."""
    name = proof["name"]
    folder = os.path.join(ROOT, "build", "mutants", proof["key"] + ("_broken" if broken else ""))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    single = proof.get("kind") == "assumption"
    mutant = proof["broken"] if broken else proof.get("mutant")
    print(f"mutant-proofs: {name}: elaborating {proof['scope']}" + ("" if single else f" with {mutant}"), flush=True)
    prepared, merged = prepare(proof, folder, mutant, single)
    rules = proof.get("rules")
    files = ["prepared.il", "miter.sv"]
    if rules:
        check_files([rules])
        shutil.copy(os.path.join(ROOT, rules), folder)
        rules = os.path.basename(rules)
        files.append(rules)
    compared = write_miter(os.path.join(folder, "miter.sv"), proof, prepared, merged, rules, single)
    described = "one copy" if single else f"{compared} outputs and registers compared"
    depth = proof.get("broken_depth", proof["depth"]) if broken else proof["depth"]
    print(f"mutant-proofs: {name}: {described}, proving to depth {depth} within {budget} s", flush=True)
    status, seconds, length, log = run_prover(folder, depth, budget, files)

    # Report the answer
    where = proof["scope_text"]
    if status == "PASS":
        reached = f"k-induction depth {length}" if length is not None else f"depth {depth}"
        verb = "proved" if single else "proved equal"
        print(f"mutant-proofs: {name}: PASS, {verb} at {where} ({reached}, {seconds:.0f} s)", flush=True)
    elif status == "FAIL":
        checks = ", ".join(failed_checks(log)[:4]) or "no assertion named"
        print(f"mutant-proofs: {name}: FAIL, counterexample from the reset at {checks} ({seconds:.0f} s, log {log})",
              flush=True)
    elif status == "UNKNOWN":
        checks = ", ".join(failed_checks(log)[:4]) or "no assertion named"
        print(f"mutant-proofs: {name}: FAIL, induction undecided at depth {depth}, no counterexample from the reset "
              f"within it ({checks}; {seconds:.0f} s, log {log})", flush=True)
    elif status == "TIMEOUT":
        print(f"mutant-proofs: {name}: FAIL, no answer within {budget} s (log {log})", flush=True)
    else:
        print(f"mutant-proofs: {name}: FAIL, the prover ended with {status} (log {log})", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser(description="Prove the surviving mutants equal to the RTL")
    parser.add_argument("--table", default="tests/cases/mutants/proofs.toml")
    parser.add_argument("--design", help="design file of a derivative, whose file list replaces rtl/")
    parser.add_argument("--only", help="comma-separated keys of the proofs to run")
    parser.add_argument("--broken", action="store_true",
                        help="prove the non-equivalent copies instead, each of which must give a counterexample")
    parser.add_argument("--budget", type=int, default=600, help="seconds for each proof")
    arguments = parser.parse_args()

    # Take the derivative's RTL files, which must all exist
    if arguments.design:
        with open(os.path.join(ROOT, arguments.design)) as design:
            DESIGN_FILES[:] = [name for name in json.load(design)["files"] if name.endswith(".sv")]
        if not DESIGN_FILES:
            raise ValueError(f"{arguments.design} lists no RTL files")
        check_files(DESIGN_FILES)
        print(f"mutant-proofs: RTL of {arguments.design}, {len(DESIGN_FILES)} files", flush=True)
    with open(os.path.join(ROOT, arguments.table), "rb") as table:
        proofs = tomllib.load(table)["proof"]
    if arguments.only:
        keys = arguments.only.split(",")
        unknown = set(keys) - {proof["key"] for proof in proofs}
        if unknown:
            raise ValueError(f"no proof named {', '.join(sorted(unknown))}")
        proofs = [proof for proof in proofs if proof["key"] in keys]
    if arguments.broken:
        proofs = [proof for proof in proofs if proof.get("broken")]
    if not proofs:
        raise ValueError("no proof to run")
    for tool in ("yosys", "sby", "yices-smt2"):
        if shutil.which(tool) is None:
            raise FileNotFoundError(f"{tool} is not on PATH")

    # Prove each in turn
    results = {}
    for proof in proofs:
        try:
            results[proof["name"]] = prove(proof, arguments.broken, arguments.budget)
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"mutant-proofs: {proof['name']}: FAIL, {error}", flush=True)
            results[proof["name"]] = "ERROR"

    # A broken copy counts only with the answer its table entry expects: a counterexample from the reset, or for a
    # difference too deep for BMC, a counterexample to the induction
    if arguments.broken:
        expected = {proof["name"]: "UNKNOWN" if proof.get("broken_answer") == "induction" else "FAIL" for proof in proofs}
        caught = [name for name, status in results.items() if status == expected[name]]
        print(f"mutant-proofs-broken: {len(caught)} of {len(results)} non-equivalent copies fail their proof with the "
              "expected counterexample", flush=True)
        return 0 if len(caught) == len(results) else 1
    passed = [name for name, status in results.items() if status == "PASS"]
    print(f"mutant-proofs: {len(passed)} of {len(results)} proofs pass", flush=True)
    return 0 if len(passed) == len(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"mutant-proofs: FAIL {error}")
        sys.exit(1)

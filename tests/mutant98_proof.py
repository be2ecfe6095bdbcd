#!/usr/bin/env python3
"""Prove that mutant 98 of sign-off's draw changes no output of rss_grant.

usage: mutant98_proof.py --rtl DIR --work DIR [--change mutant98|observable]
                         [--tasks step,induction] [--expect pass|fail]

The mutant lets entry 52 of reserved0 (bank 6, row 4) load its next value
while core_reset is high, where the RTL clears it. Two copies of rss_grant,
the RTL and the changed one, are built with the clock gate as an enable.
Task step proves, by one clock edge with abc pdr, that every register but
that entry is equal in both copies and that where the entry differs,
table_valid0[6] is low and no read of table 0 for bank 6 waits in stage 3;
the outputs, all registers, are then equal in every cycle from a common
power-up state. Task induction checks the same by k-induction on the two
copies run side by side. --change observable forces the entry to 31 while
table_valid0[6] is set, which step must fail (--expect fail). Exit 1 when a
task does not give the expected verdict.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ENTRY = "reserved0[52]"
WATCHED = ("table_valid0", "s3_valid", "s3_bank", "s3_read_valid", "s3_read_table")

GATED = "always @(posedge gated_clk) begin\n"
ENABLED = "always @(posedge clk) if (gate_enable || scan_en) begin\n"
TABLE_END = """        reserved1[d] <= next_reserved1[d];
      end
    end
  end
"""

# the last write of the block wins, as in the flattened netlist of the mutant list
CHANGES = {
    "mutant98": "    reserved0[52] <= next_reserved0[52];\n",
    "observable": "    if (!core_reset && table_valid0[6]) reserved0[52] <= 5'd31;\n",
}

STUB = """module rss_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);
  assign gated_clk = clk;
endmodule
"""

READ = ("read_verilog gold.v gate.v clock_gate_stub.v; hierarchy -check; proc; flatten; "
        "delete t:$scopeinfo; memory -nordff; opt_clean; check -assert; design -save flat; ")
EXPOSE = {
    "step": "expose -evert-dff -dff; opt_clean; write_json step.json; write_verilog -noattr step_models.v",
    "run": "expose -dff; write_json run.json; write_verilog -noattr run_models.v",
}


def formal_copies(rtl, work, change):
    with open(os.path.join(rtl, "rss_grant.v")) as handle:
        text = handle.read()

    # The clock gate becomes an enable: its latch passes enable | scan_en while
    # clk is low, so a register clocks at the edge exactly when that is high.
    if text.count(GATED) != len(re.findall(r"always\s*@\(posedge", text)):
        sys.exit("rss_grant.v: a register block is not of the form '" + GATED.strip() + "'")
    text = text.replace(GATED, ENABLED)

    if text.count(TABLE_END) != 1:
        sys.exit("rss_grant.v: end of the reservation table block not found")
    changed = text.replace(TABLE_END, TABLE_END[:-len("  end\n")] + CHANGES[change] + "  end\n")

    with open(os.path.join(work, "gold.v"), "w") as handle:
        handle.write(text.replace("module rss_grant #(", "module grant_gold #(", 1))
    with open(os.path.join(work, "gate.v"), "w") as handle:
        handle.write(changed.replace("module rss_grant #(", "module grant_gate #(", 1))
    with open(os.path.join(work, "clock_gate_stub.v"), "w") as handle:
        handle.write(STUB)


def models(work, log):
    script = READ + EXPOSE["step"] + "; design -load flat; " + EXPOSE["run"]
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        sys.exit(f"yosys failed, see {log}")
    found = {}
    for kind in EXPOSE:
        with open(os.path.join(work, kind + ".json")) as handle:
            modules = json.load(handle)["modules"]
        gold, gate = modules["grant_gold"], modules["grant_gate"]
        if set(gold["ports"]) != set(gate["ports"]):
            sys.exit(f"{kind}: the two copies expose different registers")
        found[kind] = gold
    return found


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def local(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def unread(name):
    return (f"!{name('table_valid0')}[6] &&\n"
            f"    !({name('s3_valid')} && {name('s3_bank')} == 3'd6 && "
            f"{name('s3_read_valid')} && !{name('s3_read_table')})")


def header(module, inputs, extra):
    ports = [f"  input [{width - 1}:0] {name}" for name, width in inputs] + extra
    return [f"module {module} (", ",\n".join(ports) + "\n);"]


def wires(prefix, signals):
    return [f"  wire [{width - 1}:0] {local(prefix, name)};" for name, width in signals]


def compare(result, left, right, names):
    return (f"  wire {result} = {{" + ", ".join(local(left, n) for n in names) + "} ==\n"
            "    {" + ", ".join(local(right, n) for n in names) + "};")


def storage_bits(module):
    bits = set()
    for cell in module["cells"].values():
        if cell["type"] == "$dff":
            bits.update(cell["connections"]["Q"])
        elif "Q" in cell["connections"]:
            sys.exit("unexpected storage cell " + cell["type"])
    return bits


# one clock edge of both copies from a shared state, in which only entry 52 may differ
def step_module(gold):
    ports = gold["ports"]
    if storage_bits(gold):
        sys.exit("step model: a register was not turned into ports")
    registers = [(n[:-2], len(p["bits"])) for n, p in ports.items() if n.endswith(".q")]
    inputs = [(n, len(p["bits"])) for n, p in ports.items()
              if p["direction"] == "input" and not n.endswith(".q")]
    outputs = [(n, len(p["bits"])) for n, p in ports.items()
               if p["direction"] == "output" and not n.endswith((".d", ".c"))]
    names = [n for n, _ in registers]
    for name in (ENTRY,) + WATCHED:
        if name not in names:
            sys.exit("register " + name + " not found")
    state = [(n, w) for n, w in registers if n != ENTRY]

    lines = header("mutant98_step", inputs, [f"  input [{w - 1}:0] {local('state', n)}" for n, w in state]
                   + ["  input [4:0] gold_entry", "  input [4:0] gate_entry"])
    for prefix in ("gold", "gate"):
        lines += wires(prefix + "_next", registers) + wires(prefix + "_out", outputs)
    for prefix in ("gold", "gate"):
        pins = [f"    .{n}({n})" for n, _ in inputs]
        pins += [f"    .{escaped(n + '.q')}({prefix + '_entry' if n == ENTRY else local('state', n)})"
                 for n, _ in registers]
        pins += [f"    .{escaped(n + '.d')}({local(prefix + '_next', n)})" for n, _ in registers]
        pins += [f"    .{escaped(n)}({local(prefix + '_out', n)})" for n, _ in outputs]
        lines.append(f"  grant_{prefix} {prefix} (\n" + ",\n".join(pins) + "\n  );")

    lines.append(compare("same_outputs", "gold_out", "gate_out", [n for n, _ in outputs]))
    lines.append(compare("same_next", "gold_next", "gate_next", [n for n, _ in state]))
    lines.append(f"  wire same_entry_next = {local('gold_next', ENTRY)} == {local('gate_next', ENTRY)};")
    lines.append("  wire unread_now = " + unread(lambda n: local("state", n)) + ";")
    lines.append("  wire unread_next = " + unread(lambda n: local("gold_next", n)) + ";")
    lines.append("""
  always @* begin
    assume (gold_entry == gate_entry || unread_now);
    assert (same_outputs);
    assert (same_next);
    assert (same_entry_next || unread_next);
  end

endmodule""")
    return "\n".join(lines) + "\n"


# both copies run side by side from one power-up state
def run_module(gold, outputs):
    ports = gold["ports"]
    inputs = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "input"]
    exposed = [(n, len(p["bits"])) for n, p in ports.items() if p["direction"] == "output"]
    port_bits = {bit for _, p in ports.items() if p["direction"] == "output" for bit in p["bits"]}
    missing = storage_bits(gold) - port_bits
    if missing:
        sys.exit(f"{len(missing)} register bits are not exposed")

    lines = header("mutant98_run", inputs, [])
    for prefix in ("gold", "gate"):
        lines += wires(prefix, exposed)
    for prefix in ("gold", "gate"):
        pins = [f"    .{n}({n})" for n, _ in inputs]
        pins += [f"    .{escaped(n)}({local(prefix, n)})" for n, _ in exposed]
        lines.append(f"  grant_{prefix} {prefix} (\n" + ",\n".join(pins) + "\n  );")

    lines.append(compare("same_state", "gold", "gate", [n for n, _ in exposed if n != ENTRY]))
    lines.append(compare("same_outputs", "gold", "gate", outputs))
    lines.append(f"  wire same_entry = {local('gold', ENTRY)} == {local('gate', ENTRY)};")
    lines.append("  wire entry_unread = " + unread(lambda n: local("gold", n)) + ";")
    lines.append("""
  always @* begin
    if ($initstate) begin
      assume (same_state && same_entry);
    end
    assert (same_outputs);
    assert (same_state && (same_entry || entry_unread));
  end

endmodule""")
    return "\n".join(lines) + "\n"


def run_sby(work, task, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["sby", "-f", "mutant98.sby", task], cwd=work,
                                stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    found = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = found[-1][0] if found else "ERROR"
    return verdict, status.returncode, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--change", choices=sorted(CHANGES), default="mutant98")
    parser.add_argument("--tasks", default="step")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    rtl = os.path.abspath(args.rtl)
    work = os.path.abspath(args.work)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    formal_copies(rtl, work, args.change)
    found = models(work, os.path.join(work, "models.log"))

    with open(os.path.join(rtl, "rss_grant.v")) as handle:
        ports = handle.read().split(");", 1)[0]
    outputs = re.findall(r"output\s+reg\s+(?:\[[^\]]+\]\s*)?(\w+)", ports)
    if len(outputs) != len(re.findall(r"\boutput\b", ports)):
        sys.exit("rss_grant.v: every output is expected to be a register")

    with open(os.path.join(work, "step.sv"), "w") as handle:
        handle.write(step_module(found["step"]))
    with open(os.path.join(work, "run.sv"), "w") as handle:
        handle.write(run_module(found["run"], outputs))
    shutil.copy(os.path.join(HERE, "mutant98.sby"), work)

    failed = False
    for task in args.tasks.split(","):
        verdict, code, seconds = run_sby(work, task, os.path.join(work, task + ".log"))
        print(f"{args.change} {task}: {verdict} (sby exit {code}) after {seconds:.0f} s")
        if args.expect == "pass":
            failed |= verdict != "PASS" or code != 0
        else:
            failed |= verdict != "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

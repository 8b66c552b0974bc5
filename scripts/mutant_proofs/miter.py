#!/usr/bin/env python3
# ===========================================================================
# miter.py    original and mutant miter for one mutant proof
# ===========================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe"}


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(2)


# ---------------------------------------------------------------------------
# Mutated copy
# ---------------------------------------------------------------------------

def mutate(rtl, copy, mutant):
    shutil.copytree(rtl, copy)
    target = copy / mutant["file"]
    text = target.read_text()
    for change in mutant["change"]:
        found = text.count(change["old"])
        if found != 1:
            fail(f"{mutant['name']}: pattern found {found} times in {mutant['file']}: {change['old']!r}")
        text = text.replace(change["old"], change["new"])
    target.write_text(text)


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

def elaborate(rtl, mutant, json_path, log_path):
    files = " ".join(str(rtl / name) for name in mutant["files"])
    parameters = " ".join(f"-G {key}={value}" for key, value in mutant.get("parameters", {}).items())
    script = (
        f"read_verilog -sv {HERE}/sram_model.v\n"
        f"read_verilog -sv -lib {HERE}/clock_gate_box.v\n"
        f"read_slang --top {mutant['top']} {parameters} --ignore-timing --ignore-assertions {files}\n"
        f"hierarchy -top {mutant['top']}\n"
        + "".join(f"blackbox {name}\n" for name in mutant.get("shared", []))
        + "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"write_json {json_path}\n"
    )
    done = subprocess.run(["yosys", "-q", "-l", str(log_path), "-p", script], capture_output=True, text=True)
    if done.returncode != 0:
        fail(f"yosys could not read {rtl}: {done.stderr.strip() or done.stdout.strip()}")
    return json.loads(json_path.read_text())["modules"][mutant["top"]]


# ---------------------------------------------------------------------------
# Clock gates to flop enables
# ---------------------------------------------------------------------------

# Every clock gate takes clk, so a flop behind one is the same flop on clk
# with GATE | SCE as its enable. The solver then sees one clock.
def ungate(module):
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        enable = next_bit
        next_bit += 1
        cells[f"{name}.enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["GATE"], "B": cell["connections"]["SCE"], "Y": [enable]},
        }
        gates[cell["connections"]["GCLK"][0]] = (cell["connections"]["CLK"][0], enable)
        del cells[name]

    for name, cell in cells.items():
        for port, bits in list(cell["connections"].items()):
            if not any(bit in gates for bit in bits):
                continue
            if port != "CLK" or cell["type"] not in FLOPS:
                fail(f"gated clock reaches {name} pin {port} ({cell['type']})")
            clock, enable = gates[bits[0]]
            cell["type"] = FLOPS[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]


# ---------------------------------------------------------------------------
# Shared SRAMs
# ---------------------------------------------------------------------------

# Each SRAM macro leaves both copies, and its pins become ports of the copy,
# so that the wrapper can give both copies one array.
def take_out(module, kinds):
    taken = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] not in kinds:
            continue
        taken[name] = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            port = "macro_" + re.sub(r"\W+", "_", f"{name}_{pin}").strip("_")
            module["ports"][port] = {"direction": "input" if direction == "output" else "output", "bits": bits}
            taken[name][pin] = port
        del module["cells"][name]
    if kinds and not taken:
        fail(f"no instance of {', '.join(kinds)}")
    return taken


# ---------------------------------------------------------------------------
# Register contents as ports
# ---------------------------------------------------------------------------

def expose_state(module):
    names = {}
    for net_name, net in module["netnames"].items():
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and not net.get("hide_name"):
                names.setdefault(bit, (net_name, position))
    state = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith(("$mem", "$dlatch", "$adlatch", "$sr")):
            fail(f"{name} is a {cell['type']}, whose power-up state the miter cannot share")
        if not cell["type"].startswith("$") or "Q" not in cell["connections"]:
            continue
        bits = cell["connections"]["Q"]
        signal = name.removeprefix("$driver$") if name.startswith("$driver$") else names.get(bits[0], (name,))[0]
        port = "s_" + re.sub(r"\W+", "_", signal).strip("_")
        while port in state:
            port += "_"
        state[port] = (signal, bits)
        module["ports"][port] = {"direction": "output", "bits": bits}
    return state


# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------

def wrapper(module, state, shared, mutant):
    paired = {port for pins in shared.values() for port in pins.values()}
    ports = {name: port for name, port in module["ports"].items() if name not in state and name not in paired}
    tied = mutant.get("tied", {})
    inputs = [name for name, port in ports.items() if port["direction"] == "input" and name not in tied and name != "clk"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    apart = set(mutant.get("apart", []))
    unknown = apart - {signal for signal, _ in state.values()}
    if unknown:
        fail(f"{mutant['name']}: no register named {', '.join(sorted(unknown))}")

    def width(bits):
        return f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""

    lines = ["module miter (", "    input wire clk,"]
    lines += [f"    input wire {width(ports[name]['bits'])}{name}," for name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for copy in ("gold", "gate"):
        for name in outputs:
            lines.append(f"    wire {width(ports[name]['bits'])}{copy}_{name};")
        for port, (_, bits) in state.items():
            lines.append(f"    wire {width(bits)}{copy}_{port};")
        lines.append("")
        connections = [f".clk(clk)"]
        connections += [f".{name}({value})" for name, value in tied.items()]
        connections += [f".{name}({name})" for name in inputs]
        connections += [f".{name}({copy}_{name})" for name in outputs]
        connections += [f".{port}({copy}_{port})" for port in state]
        connections += [f".{port}({copy}_{port})" for port in sorted(paired)]
        for port in sorted(paired):
            lines.append(f"    wire {width(module['ports'][port]['bits'])}{copy}_{port};")
        lines.append(f"    {copy} u_{copy} (")
        lines += [f"        {text}," for text in connections]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["    );", ""]

    lines += [
        f"    localparam integer RESET_STEPS = {mutant.get('reset_steps', 3)};",
        "",
        "    reg [3:0] age       = 4'd0;",
        "    reg [3:0] low_steps = 4'd0;",
        "    wire      armed     = (age == RESET_STEPS);",
        "",
        "    always @(posedge clk) begin",
        "        if (!armed)",
        "            age <= age + 4'd1;",
        "        if (rst_n)",
        "            low_steps <= 4'd0;",
        "        else if (low_steps != RESET_STEPS)",
        "            low_steps <= low_steps + 4'd1;",
        "    end",
        "",
        "    // Reset from power-up, and every reset at least RESET_STEPS cycles long",
        "    always @(*) begin",
        "        if (!armed)",
        "            assume (!rst_n);",
        "        if (low_steps != 4'd0 && low_steps < RESET_STEPS)",
        "            assume (!rst_n);",
        "        if (age > RESET_STEPS || low_steps > RESET_STEPS || (!armed && low_steps != age))",
        "            assume (1'b0);",
        "    end",
        "",
        "    // Both copies power up alike, whatever that state is",
        "    always @(*) begin",
        "        if (age == 4'd0) begin",
    ]
    lines += [f"            assume (gold_{port} == gate_{port});" for port in state]
    lines += ["        end", "    end", ""]
    for name, pins in shared.items():
        instance = re.sub(r"\W+", "_", name).strip("_")
        lines.append(f"    wire [63:0] {instance}_word_0;")
        lines.append(f"    wire [63:0] {instance}_word_1;")
        lines.append(f"    sram_pair u_pair_{instance} (")
        lines.append("        .clk(clk),")
        lines.append(f"        .word_0({instance}_word_0),")
        lines.append(f"        .word_1({instance}_word_1),")
        lines.append("        .power_up(age == 4'd0),")
        for copy in ("gold", "gate"):
            for pin, wire in (("men", "A_MEN"), ("wen", "A_WEN"), ("ren", "A_REN"), ("addr", "A_ADDR"),
                              ("din", "A_DIN"), ("bm", "A_BM"), ("dout", "A_DOUT")):
                lines.append(f"        .{copy}_{pin}({copy}_{pins[wire]}),")
        lines[-1] = lines[-1].rstrip(",")
        lines += ["    );", ""]
    running = set(mutant.get("while_running", []))
    lines += ["    always @(*) begin", "        if (armed) begin"]
    lines += [f"            output_{name}: assert (gold_{name} == gate_{name});"
              for name in outputs if name not in running]
    lines += [f"            output_{name}: assert (!rst_n || gold_{name} == gate_{name});"
              for name in outputs if name in running]
    lines += ["        end", "    end", ""]

    if mutant.get("registers", True):
        lines += ["    // Registers outside apart agree from power-up on", "    always @(*) begin"]
        lines += [f"        state_{port}: assert (gold_{port} == gate_{port});"
                  for port, (signal, _) in state.items() if signal not in apart]
        lines += ["    end", ""]
    for name in mutant.get("extra", []):
        lines.append((HERE / name).read_text().rstrip())
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Reset lemma
# ---------------------------------------------------------------------------

# An input that a proof takes as low in reset must come from a flop that the
# same reset loads with 0 asynchronously. This is read from the flat top.
def reset_lemma(rtl, work, lemma):
    module = elaborate(rtl, lemma, work / "lemma_read.json", work / "lemma_read.log")
    nets = module["netnames"]
    for name in (lemma["signal"], lemma["reset"], lemma["reader_reset"]):
        if name not in nets:
            fail(f"lemma: no net {name} in {lemma['top']}")
    if nets[lemma["reader_reset"]]["bits"] != nets[lemma["reset"]]["bits"]:
        fail(f"lemma: {lemma['reader_reset']} is not {lemma['reset']}")
    signal, reset = nets[lemma["signal"]]["bits"], nets[lemma["reset"]]["bits"]
    for cell in module["cells"].values():
        if signal[0] not in cell["connections"].get("Q", []):
            continue
        kind, pins, parameters = cell["type"], cell["connections"], cell["parameters"]
        cleared = (kind in ("$aldff", "$aldffe") and pins["ALOAD"] == reset
                   and int(parameters["ALOAD_POLARITY"], 2) == 0 and set(pins["AD"]) == {"0"})
        cleared |= (kind in ("$adff", "$adffe") and pins["ARST"] == reset
                    and int(parameters["ARST_POLARITY"], 2) == 0 and int(parameters["ARST_VALUE"], 2) == 0)
        if cleared and pins["Q"] == signal:
            return
        fail(f"lemma: {lemma['signal']} comes from {kind}, which {lemma['reset']} does not clear")
    fail(f"lemma: no flop drives {lemma['signal']}")


# ---------------------------------------------------------------------------
# Proof files
# ---------------------------------------------------------------------------

def build(arguments):
    table = tomllib.loads((HERE / "mutants.toml").read_text())
    chosen = [mutant for mutant in table["mutant"] if mutant["name"] == arguments.mutant]
    if not chosen:
        fail(f"no mutant named {arguments.mutant}")
    mutant = chosen[0]

    work = pathlib.Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutate(pathlib.Path(arguments.rtl), work / "mutated", mutant)

    if "lemma" in mutant:
        reset_lemma(pathlib.Path(arguments.rtl), work, mutant["lemma"])

    modules = {}
    for copy, rtl in (("gold", pathlib.Path(arguments.rtl)), ("gate", work / "mutated")):
        module = elaborate(rtl, mutant, work / f"{copy}_read.json", work / f"{copy}_read.log")
        ungate(module)
        shared = take_out(module, mutant.get("shared", []))
        state = expose_state(module)
        modules[copy] = (module, state, shared)
        (work / f"{copy}.json").write_text(json.dumps({"modules": {copy: module}}))

    gold_state = {port: len(bits) for port, (_, bits) in modules["gold"][1].items()}
    gate_state = {port: len(bits) for port, (_, bits) in modules["gate"][1].items()}
    if gold_state != gate_state:
        fail(f"{mutant['name']}: the copies' registers differ: {sorted(set(gold_state.items()) ^ set(gate_state.items()))}")

    (work / "miter.sv").write_text(wrapper(*modules["gold"], mutant))
    sby = (HERE / "proof.sby").read_text().replace("DEPTH", str(mutant["depth"])).replace("MODE", mutant.get("mode", "prove"))
    (work / "proof.sby").write_text(sby)
    shutil.copy(HERE / "sram_pair.v", work / "sram_pair.v")
    print(f"{mutant['label']}, assuming {mutant['assumes']}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", required=True)
    build(parser.parse_args())

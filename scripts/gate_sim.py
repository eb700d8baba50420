import os
import re
import shutil
import subprocess
import time
from pathlib import Path

# The kit's flop models switch Q in the same time step as the clock edge.
# A flop behind a clock gate or a clock buffer sees its edge a few delta
# cycles later and would take the new value of its neighbour, so the
# run-time copy of the models gives every sequential output this delay (ns).
Q_DELAY = 0.1

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), ", re.M)


class SimError(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        if not self.path.is_file():
            raise SimError(f"netlist {self.path} not found")
        text = self.path.read_text()
        start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
        if not start:
            raise SimError(f"module {top} not found in {self.path}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]

        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[name] = (direction, width)

        self.instances = {}
        self.connections = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            name = name[1:] if name.startswith("\\") else name
            self.instances[name] = master
            self.connections[name] = pins
        if not self.instances:
            raise SimError(f"no cell instance found in {self.path}")

    def masters(self):
        return sorted(set(self.instances.values()))

    def unconnected(self, master):
        return all(not self.connections[name].strip()
                   for name, cell in self.instances.items() if cell == master)


def pdk_views():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SimError("PDK_ROOT is not set")
    views = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not (views / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").is_file():
        raise SimError(f"no IHP SG13G2 cell models under {views}")
    return views


def prepare_models(netlist, work):
    views = pdk_views()
    cells = views / "sg13g2_stdcell" / "verilog"
    text = (cells / "sg13g2_stdcell.v").read_text()
    text, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #{Q_DELAY} (\2, ", text)
    if not count:
        raise SimError("no sequential output found to delay in the kit's cell models")
    models = work / "sg13g2_stdcell_delayed.v"
    models.write_text(text)
    sources = [models, cells / "sg13g2_udp.v"]
    defined = set(MODULE.findall(text))

    memories = {}
    for path in sorted((views / "sg13g2_sram" / "verilog").glob("*.v")):
        for name in MODULE.findall(path.read_text()):
            memories.setdefault(name, path)

    stubs = []
    for master in netlist.masters():
        if master in defined:
            continue
        if master in memories:
            needed = [master]
            while needed:
                name = needed.pop()
                if name not in defined:
                    defined.add(name)
                    if memories[name] not in sources:
                        sources.append(memories[name])
                    needed.extend(re.findall(r"^\s*(\w+)\s*#?\s*\(", memories[name].read_text(), re.M))
                    needed = [other for other in needed if other in memories]
        elif netlist.unconnected(master):
            # Physical-only cells without a model (filler, tap) get an empty module.
            stubs.append(f"module {master};\nendmodule\n")
        else:
            raise SimError(f"no simulation model for {master}, which has connections in the netlist")
    if stubs:
        stub_file = work / "physical_cells.v"
        stub_file.write_text("".join(stubs))
        sources.append(stub_file)
    return sources


def run(command, log, timeout, what):
    tool = shutil.which(command[0])
    if tool is None:
        raise SimError(f"{command[0]} is not installed")
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=log.parent, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"{what} did not finish within {timeout} s (log {log})")
    if result.returncode != 0:
        lines = [line for line in log.read_text().splitlines() if "sorry: ifnone" not in line]
        raise SimError(f"{what} stopped with exit code {result.returncode} (log {log}):\n" + "\n".join(lines[-15:]))
    return time.monotonic() - start


def check_models(sources, work):
    probe = work / "model_probe.v"
    probe.write_text("""// Generated by scripts/gate_sim.py.
`timescale 1ns/10ps
module model_probe;
  reg clock = 1'b0;
  reg data = 1'b1;
  reg scan_data = 1'b0;
  reg scan_enable = 1'b0;
  wire q;
  sg13g2_sdfrbpq_1 flop (.CLK(clock), .D(data), .SCD(scan_data), .SCE(scan_enable), .RESET_B(1'b1), .Q(q));
  initial begin
    #10 clock = 1'b1;
    #10 clock = 1'b0;
    $display("functional %b", q);
    scan_enable = 1'b1;
    #10 clock = 1'b1;
    #10 $display("scan %b", q);
    $finish;
  end
endmodule
""")
    image = work / "model_probe.vvp"
    run(["iverilog", "-g2005", "-s", "model_probe", "-o", str(image), str(probe)] + [str(source) for source in sources[:2]],
        work / "model_probe.log", 120, "Icarus compilation of the model probe")
    run(["vvp", "-n", str(image)], work / "model_probe_run.log", 120, "model probe")
    result = (work / "model_probe_run.log").read_text()
    if "functional 1" not in result or "scan 0" not in result:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
        raise SimError(f"the kit's scan flop model takes no data in this Icarus ({' '.join(version)}); "
                       f"before version 13 the delayed nets of its timing checks stay undriven")


def simulate(netlist, testbench, top, work, compile_timeout, run_timeout):
    sources = prepare_models(netlist, work)
    check_models(sources, work)
    image = work / "sim.vvp"
    compile_seconds = run(["iverilog", "-g2005", "-DFUNCTIONAL", "-s", top, "-o", str(image), str(testbench),
                           str(netlist.path)] + [str(source) for source in sources],
                          work / "compile.log", compile_timeout, "Icarus compilation")
    run_seconds = run(["vvp", "-n", str(image)], work / "run.log", run_timeout, "Icarus run")
    return compile_seconds, run_seconds


def port_bindings(netlist, drives, observed):
    bindings = []
    for name, (direction, width) in netlist.ports.items():
        if direction == "input":
            low = f"{width}'d0"
            bindings.append(f".{name}({drives.get(name, low)})")
        elif name in observed:
            bindings.append(f".{name}({name})")
        else:
            bindings.append(f".{name}()")
    return ",\n    ".join(bindings)

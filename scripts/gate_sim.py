import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM_MODELS = [ROOT / "tb" / "models" / f"{name}.sv" for name in ("fakeram_256x128", "fakeram7_256x32")]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4DC", "ICGx4", "ICGx5", "ICGx5p33DC", "ICGx6p67DC",
               "ICGx8DC"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{' '.join(map(str, command[:2]))} exited with {result.returncode}, see {log}")


def netlist_file(path, work):
    """Verilog as given, or written by OpenROAD from a database."""
    path = Path(path)
    if not path.is_file():
        fail(f"no netlist {path}")
    if path.suffix != ".odb":
        return path
    out = work / (path.stem + ".v")
    script = work / "write_verilog.tcl"
    script.write_text(
        f"read_db {path.resolve()}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {out.resolve()}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], work / "write_verilog.log", 900)
    if not out.is_file():
        fail(f"OpenROAD wrote no netlist from {path}")
    return out


def top_ports(text, top):
    """(direction, name, width) of each port of the top module."""
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(match.group(0)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no ports found on {top}")
    return ports


def threshold_flavors(text):
    flavors = set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", text))
    if not flavors:
        fail("no ASAP7 cells in the netlist")
    return sorted(flavors)


def liberty_cell_models(text, work):
    """Cells from the Liberty functions; clock gates (state tables) and physical cells get models of their own."""
    flavors = threshold_flavors(text)
    libraries = []
    for flavor in flavors:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{VT_NAMES[flavor]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {VT_NAMES[flavor]} TT library, found {len(found)}")
            libraries.append(found[0])
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {models}\n"
    (work / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "yosys.log", 600)
    own = []
    for flavor in flavors:
        for gate in CLOCK_GATES:
            own.append(f"module {gate}_ASAP7_75t_{flavor} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enabled;\n"
                         "  always_latch if (!CLK) enabled = ENA | SE;\n"
                         "  assign GCLK = CLK & enabled;\n"
                         "endmodule\n")
    for cell in sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", text, re.M))):
        own.append(f"module {cell};\nendmodule\n")
    (work / "own_cells.v").write_text("".join(own))
    return [models, work / "own_cells.v"]

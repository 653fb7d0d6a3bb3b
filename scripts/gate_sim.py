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

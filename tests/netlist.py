# Netlist helpers for the checks

import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 600
PERIOD_TOLERANCE_NS = 0.0005
BENCH_PERIOD = re.compile(r"\best_clk period (-?\d+(?:\.\d*)?) ns")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def net_name(text):
    # Escaped names keep no trailing blank, so "\a.b[3] " and "\a.b[3]" match
    return text.strip()


def kit_dir():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    if not path.is_dir():
        raise CheckError(f"no kit at {path}")
    return path


def model_files(netlist_text):
    kit = kit_dir()
    cells = kit / "sg13g2_stdcell" / "verilog"
    files = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]

    # Add each memory of the netlist with its behavioral core
    sram = kit / "sg13g2_sram" / "verilog"
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    for macro in macros:
        files.append(sram / f"{macro}.v")
    if any("_1P_" in macro for macro in macros):
        files.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        files.append(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

    for path in files:
        if not path.is_file():
            raise CheckError(f"missing model {path}")
    return files


def instances(netlist_text):
    for match in INSTANCE.finditer(netlist_text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        yield cell, net_name(name), pins


def aliases(netlist_text):
    return [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(netlist_text)]


def apply_edits(netlist_text, edit_path):
    # Each line names an instance, one of its pins and the net or constant that it gets
    edited = netlist_text
    count = 0
    for number, line in enumerate(Path(edit_path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{edit_path}:{number}: expected INSTANCE PIN NET")
        name, pin, value = fields
        start = re.compile(r"^\s*[A-Za-z_]\w*\s+" + re.escape(name) + r"\s*\(", re.M)
        found = start.search(edited)
        if not found:
            raise CheckError(f"{edit_path}:{number}: no instance {name}")
        end = edited.index(";", found.end())
        body = edited[found.end():end]
        pin_pattern = re.compile(r"\.(" + re.escape(pin) + r")\s*\(\s*[^()]*?\s*\)")
        if not pin_pattern.search(body):
            raise CheckError(f"{edit_path}:{number}: {name} has no pin {pin}")
        body = pin_pattern.sub(lambda m: f".{pin}({value} )", body, count=1)
        edited = edited[:found.end()] + body + edited[end:]
        say(f"edit: {name} pin {pin} now on {value}")
        count += 1
    if not count:
        raise CheckError(f"{edit_path} holds no edit")
    return edited


def prepare_netlist(netlist, work_dir, edit_path=None):
    netlist = Path(netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist at {netlist}")
    text = netlist.read_text()
    if edit_path:
        text = apply_edits(text, edit_path)
        netlist = Path(work_dir) / "netlist_edited.v"
        netlist.write_text(text)
    return netlist, text


def simulate(sources, top, work_dir, log_name="sim.log", include_dirs=(), defines=(), plusargs=(),
             command_variable="NETLIST_SIM"):
    # The simulator's own command line is kept with the other tool commands
    command = os.environ.get(command_variable)
    if not command:
        raise CheckError(f"{command_variable} does not name the netlist simulation command")
    work_dir = Path(work_dir).resolve()
    file_list = work_dir / "files.f"
    file_list.write_text("".join(f"+incdir+{Path(path).resolve()}\n" for path in include_dirs) +
                         "".join(f"+define+{define}\n" for define in defines) +
                         "".join(f"+{plusarg}\n" for plusarg in plusargs) +
                         "".join(f"{Path(source).resolve()}\n" for source in sources))
    log = work_dir / log_name
    say(f"simulating {top}, log in {log}")
    with open(log, "w") as out:
        words = shlex.split(command)
        if not os.path.isabs(words[0]) and (ROOT / words[0]).is_file():
            words[0] = str(ROOT / words[0])
        try:
            process = subprocess.Popen(words + [str(file_list), top], cwd=work_dir,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"the simulator did not start: {error}")
        # Stop a run that hangs, and count it as a failure
        timer = threading.Timer(TIME_LIMIT_S, process.kill)
        timer.start()
        lines = []
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            print(line, end="", flush=True)
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        raise CheckError(f"the simulation ran past {TIME_LIMIT_S} s and was stopped")
    return status, lines


def period_failures(lines, asked, label):
    # Compare the period that the bench printed with the one asked for
    reported = [float(match.group(1)) for match in map(BENCH_PERIOD.search, lines) if match]
    if not reported:
        say(f"{label}: est_clk period asked {asked:.3f} ns, none printed by the bench")
        return ["the bench printed no est_clk period"]
    failures = []
    for period in reported:
        say(f"{label}: est_clk period asked {asked:.3f} ns, bench ran at {period:.3f} ns")
        if abs(period - asked) > PERIOD_TOLERANCE_NS:
            failures.append(f"the bench ran est_clk at {period:.3f} ns, not at the {asked:.3f} ns asked")
    return failures


def finish(failed, name):
    if failed:
        say(f"FAIL {name}")
        sys.exit(1)
    say(f"PASS {name}")
    sys.exit(0)

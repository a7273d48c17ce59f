"""Print the detailed router's schedule of rounds as the Tcl rows of flow/route_schedule.tcl.

The router keeps its schedule in memory and no command prints it, so this runs the router under gdb on a
database with global routes, stops it at its first round and reads the table that the argument points to.
Each row is 36 bytes: six 32-bit integers, a float, the rip-up mode and the guide flag.

usage: python3 scripts/router_schedule.py DATABASE.odb
"""

import os
import re
import struct
import subprocess
import sys
import tempfile

ROW_BYTES = 36
ROWS = 65


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    database = os.path.abspath(sys.argv[1])
    binary = "/usr/local/bin/openroad.bin"
    words = ROWS * ROW_BYTES // 4
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "route.tcl")
        with open(script, "w") as file:
            file.write(f"read_db {database}\nset_routing_layers -signal M2-M7\ndetailed_route\n")
        commands = os.path.join(folder, "schedule.gdb")
        with open(commands, "w") as file:
            file.write("set pagination off\nset breakpoint pending on\n"
                       "break drt::FlexDR::searchRepair\nrun\n"
                       f"x/{words}wd $rsi\nkill\nquit\n")
        result = subprocess.run(["gdb", "-q", "-batch", "-x", commands, "--args", binary,
                                 "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=3600)
    if "hit Breakpoint 1" not in result.stdout:
        sys.exit("router_schedule: the router never reached its first round\n" + result.stdout[-2000:])
    values = []
    for line in result.stdout.split("hit Breakpoint 1", 1)[1].splitlines():
        match = re.match(r"^0x[0-9a-f]+:\s+((?:-?\d+\s*)+)$", line.strip())
        if match:
            values += [int(word) for word in match.group(1).split()]
    if len(values) != words:
        sys.exit(f"router_schedule: read {len(values)} words of the table, expected {words}")
    table = b"".join(struct.pack("<i", value) for value in values)
    for index in range(ROWS):
        row = table[index * ROW_BYTES:(index + 1) * ROW_BYTES]
        size, offset, maze_end, drc_cost, marker_cost, fixed_cost = struct.unpack("<6i", row[:24])
        decay = struct.unpack("<f", row[24:28])[0]
        mode = struct.unpack("<i", row[28:32])[0]
        guide = row[32]
        if not (1 <= size <= 16 and -8 <= offset <= 0 and mode in (0, 1, 2, 3) and guide in (0, 1)
                and 0 < decay <= 1):
            sys.exit(f"router_schedule: row {index} does not look like a round: {size} {offset} {mode}")
        print(f"  {{{size} {offset} {maze_end} {drc_cost} {marker_cost} {fixed_cost} {decay:.3g} {mode} {guide}}}")


if __name__ == "__main__":
    main()

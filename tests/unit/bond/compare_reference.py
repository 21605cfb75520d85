import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import tpf_model  # noqa: E402


def main(path):
    commands = defaultdict(list)
    up = defaultdict(list)
    ready = defaultdict(list)
    with open(path) as trace:
        for line in trace:
            segment, command, link_up, all_ready = line.split()
            commands[segment].append(command)
            up[segment].append(link_up == "1")
            ready[segment].append(all_ready == "1")

    if not commands:
        print(f"FAIL {path}: empty trace")
        return 1

    # Each segment starts at the first cycle after a reset.
    mismatches = 0
    cycles = 0
    for segment, recorded in commands.items():
        expected = tpf_model.link_commands(
            lambda slot, segment=segment: ready[segment][slot],
            len(recorded),
            lambda slot, segment=segment: up[segment][slot],
        )
        for slot, (got, want) in enumerate(zip(recorded, expected)):
            if got != want:
                if mismatches < 10:
                    print(f"segment {segment} slot {slot}: RTL {got}, reference {want}")
                mismatches += 1
        cycles += len(recorded)

    result = "PASS" if mismatches == 0 else "FAIL"
    print(f"{result} {os.path.basename(path)}: {len(commands)} segments, {cycles} cycles, {mismatches} mismatches")
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

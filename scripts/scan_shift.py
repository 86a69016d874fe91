# ============================================================================
# scan_shift.py : chain lengths from a scan shift simulation
# ============================================================================
# Usage: python3 scripts/scan_shift.py RUN_LOG SCAN_FLOPS
# Each chain must pass every bit from scan_in to scan_out after the same number
# of cycles, inverted or not, and the lengths must add up to the scan flops.

import sys

log_file, scan_flops = sys.argv[1], int(sys.argv[2])
inputs, outputs = [], []
finished = False
for line in open(log_file):
    words = line.split()
    if words[:2] == ["SHIFT", "DONE"]:
        finished = True
    elif words and words[0] == "SHIFT":
        inputs.append(words[1][::-1])
        outputs.append(words[2][::-1].lower())

if not finished:
    sys.exit("SCAN-SHIFT FAIL: the simulation did not finish")

total = 0
failed = False
cycles = len(inputs)
for chain in range(8):
    sent = [int(bits[chain]) for bits in inputs]
    seen = [int(bits[chain]) if bits[chain] in "01" else None for bits in outputs]
    found = None
    for length in range(1, cycles - 200):
        for inverted in (0, 1):
            window = range(length, cycles)
            if all(seen[t] == sent[t - length] ^ inverted for t in window):
                found = (length, inverted)
                break
        if found:
            break
    if found is None:
        print("chain %d: no length fits" % chain)
        failed = True
        continue
    length, inverted = found
    total += length
    print("chain %d: %d flops, %s" % (chain, length, "inverted" if inverted else "not inverted"))

if total != scan_flops:
    print("chain lengths add up to %d, the netlist has %d scan flops" % (total, scan_flops))
    failed = True
print("SCAN-SHIFT %s" % ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)

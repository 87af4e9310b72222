#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain tracer for gate netlists
# ============================================================================

"""Follows every scan chain of a flat gate netlist of singaraja_pme from
scan_in[i] to scan_out[i] and writes one line per chain for the scan
testbench: chain index, flop count and inverters on the path."""

import re
import sys

CHAINS = 8

SCAN_FLOP = re.compile(r"SDFH")
OTHER_FLOP = re.compile(r"(DFF|SDFL|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    cells = {}
    assigns = []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        head = statement.split(None, 1)
        if not head or head[0] in keywords:
            continue
        if head[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"cannot read '{statement[:80]}'")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read '{statement[:80]}'")
        pins = {pin: net_name(net)
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)?[^()]*)\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells, assigns


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST CHAIN_FILE")
    cells, assigns = read_netlist(sys.argv[1])

    # Spare flops have their inputs tied and their output open until an ECO
    # connects them, so they are on no chain.
    spares = {name for name, (master, _) in cells.items()
              if SCAN_FLOP.match(master) and name.startswith("spare_")}
    flops = {name for name, (master, _) in cells.items()
             if SCAN_FLOP.match(master) and name not in spares}
    others = sorted(name for name, (master, _) in cells.items()
                    if OTHER_FLOP.match(master) and name not in flops)
    if not flops:
        fail("netlist holds no scan flops")
    if others:
        fail(f"{len(others)} flops have no scan input, first {others[0]}")

    # Loads of each net that a scan path can take: scan inputs, buffers,
    # inverters and assignments.
    loads = {}
    for name, (master, pins) in cells.items():
        if name in flops:
            if "SI" not in pins or "QN" not in pins:
                fail(f"scan flop {name} has no SI or QN connection")
            loads.setdefault(pins["SI"], []).append(("flop", name))
        elif BUFFER.match(master) or INVERTER.match(master):
            if "A" in pins and "Y" in pins:
                loads.setdefault(pins["A"], []).append(("buffer", name))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target))

    # From one net to the scan input or scan output that it reaches
    def follow(chain, start):
        reached = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                reached.append((net, inverters))
            for kind, name in loads.get(net, []):
                if kind == "flop":
                    reached.append((name, inverters))
                elif kind == "assign":
                    pending.append((name, inverters))
                else:
                    master, pins = cells[name]
                    pending.append((pins["Y"], inverters + bool(INVERTER.match(master))))
        if len(reached) != 1:
            ends = ", ".join(end for end, _ in reached) or "nothing"
            fail(f"chain {chain}: net {start} reaches {ends}, not one scan input")
        return reached[0]

    chained = set()
    lines = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inverters = 0
        first = None
        while True:
            end, count = follow(chain, net)
            inverters += count
            if end.startswith("scan_out"):
                break
            if end in chained:
                fail(f"chain {chain} enters {end} a second time")
            chained.add(end)
            first = first or end
            length += 1
            net = cells[end][1]["QN"]
        if end != f"scan_out[{chain}]":
            fail(f"scan_in[{chain}] ends at {end}")
        if length == 0:
            fail(f"chain {chain} holds no flops")
        print(f"scan_chains: chain {chain}  {length:5d} flops  {inverters} inverters  first {first}")
        lines.append(f"{chain} {length} {inverters}\n")

    if chained != flops:
        missing = sorted(flops - chained)
        fail(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    print(f"scan_chains: {len(flops)} scan flops in {CHAINS} chains, {len(spares)} spare flops left out")

    with open(sys.argv[2], "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()

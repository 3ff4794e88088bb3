#!/usr/bin/env python3
"""Attribute the cells of a flat synthesized netlist to register groups.

A register group is a register's name with its bit and array indexes
replaced by [*] (u_core.u_dispatch.desc_row[*][*]). Each combinational cell
is counted twice, in two columns:

* by consumer: split evenly over the groups whose next-state cone (the
  logic behind a register's inputs, a macro's inputs or an output port)
  holds it. The logic that computes a register is charged to it.
* by source: split over the register groups in its fan-in, in proportion to
  the groups' sizes in bits. The read multiplexers of an array are charged
  to the array.

Registers (and the clock gates and latches) count under their own group in
both columns. Macros and pads are left out. Units are the first two levels
of the names (u_core.u_dispatch).
"""
import argparse
import collections
import json
import re
import sys

SEQ = re.compile(r"^sg13g2_(s?df|dl|.*lgcp|sighold)")
SKIP = re.compile(r"^(RM_IHPSG13|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")


def liberty_outputs(paths):
    outs = collections.defaultdict(set)
    areas = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            m = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if m:
                cell = m.group(1)
                continue
            m = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if m and cell and cell not in areas:
                areas[cell] = float(m.group(1))
            m = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if m:
                pin = m.group(1)
                continue
            m = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if m and cell and pin and m.group(1) == "output":
                outs[cell].add(pin)
    return outs, areas


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = []
    ports_out = set()
    for m in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in m.group(1).split(","):
            ports_out.add(name.strip())
    pat = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for m in pat.finditer(body):
        ctype, name, conns = m.group(1), m.group(2), m.group(3)
        if ctype in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for c in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", conns, re.S):
            pins[c.group(1)] = c.group(2).strip()
        cells.append((ctype, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M)
    return cells, ports_out, assigns


def nets_of(value):
    # Macro buses are connected by concatenation ({ a , b }), and each bit must
    # reach the macro as a reader, or the logic that feeds only its pins falls
    # through to the output ports.
    if value.startswith("{") and value.endswith("}"):
        return [net.strip() for net in value[1:-1].split(",") if net.strip()]
    return [value]


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit_of(group):
    parts = group.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0] == "u_core":
        return "u_core (top level)"
    return "chip (pads, top level)"


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--lib", action="append", required=True)
    ap.add_argument("--json", required=True, help="write groups and units here")
    args = ap.parse_args()

    outs, areas = liberty_outputs(args.lib)
    cells, ports_out, assigns = parse_netlist(args.netlist)
    if not cells:
        sys.exit("no cells read from " + args.netlist)

    driver = {}
    readers = collections.defaultdict(list)
    alias = {}
    for lhs, rhs in assigns:
        alias[lhs.strip()] = rhs.strip()
    unknown = set()
    for idx, (ctype, name, pins) in enumerate(cells):
        if ctype not in outs and not SKIP.match(ctype):
            unknown.add(ctype)
        for pin, value in pins.items():
            for net in nets_of(value):
                if ctype in outs and pin in outs[ctype]:
                    driver[net] = idx
                else:
                    readers[net].append(idx)
    if unknown:
        sys.exit("cells without a Liberty view: " + " ".join(sorted(unknown)))

    def canon(net):
        seen = 0
        while net in alias and seen < 50:
            net = alias[net]
            seen += 1
        return net

    # Groups of sequential cells, sinks of macros and ports.
    groups = {}
    gbits = collections.Counter()
    kind = [None] * len(cells)
    for idx, (ctype, name, pins) in enumerate(cells):
        if SKIP.match(ctype):
            kind[idx] = "skip"
            groups[idx] = group_of(name)
        elif SEQ.match(ctype):
            kind[idx] = "seq"
            groups[idx] = group_of(name)
            gbits[groups[idx]] += 1
        else:
            kind[idx] = "comb"
    gnames = sorted(set(groups.values()) | {"output ports"})
    gindex = {g: i for i, g in enumerate(gnames)}

    # Combinational order: inputs before outputs.
    comb = [i for i in range(len(cells)) if kind[i] == "comb"]
    fanin = {}
    for i in comb:
        ctype, name, pins = cells[i]
        srcs = []
        for pin, net in pins.items():
            if pin in outs[ctype]:
                continue
            d = driver.get(canon(net))
            if d is not None:
                srcs.append(d)
        fanin[i] = srcs
    order = []
    state = {}
    for root in comb:
        if root in state:
            continue
        stack = [(root, 0)]
        while stack:
            node, k = stack.pop()
            if k == 0:
                if node in state:
                    continue
                state[node] = 1
            srcs = [s for s in fanin[node] if kind[s] == "comb"]
            if k < len(srcs):
                stack.append((node, k + 1))
                s = srcs[k]
                if s not in state:
                    stack.append((s, 0))
            else:
                state[node] = 2
                order.append(node)

    # By source: register groups in the fan-in.
    source = {}
    for i in order:
        mask = 0
        for s in fanin[i]:
            if kind[s] == "comb":
                mask |= source[s]
            elif kind[s] in ("seq", "skip"):
                mask |= 1 << gindex[groups[s]]
        source[i] = mask

    # By consumer: groups whose input cone holds the cell.
    consumer = {i: 0 for i in comb}
    net_of_out = {}
    for i in comb:
        ctype, name, pins = cells[i]
        net_of_out[i] = [n for p, n in pins.items() if p in outs[ctype]]
    port_nets = set(canon(p) for p in ports_out)
    for i in reversed(order):
        mask = consumer[i]
        for net in net_of_out[i]:
            cn = canon(net)
            rs = readers.get(net, []) + (readers.get(cn, []) if cn != net else [])
            for r in rs:
                if kind[r] == "comb":
                    mask |= consumer[r]
                else:
                    mask |= 1 << gindex[groups[r]]
            if net in port_nets or cn in port_nets:
                mask |= 1 << gindex["output ports"]
        consumer[i] = mask
        for s in fanin[i]:
            if kind[s] == "comb":
                consumer[s] |= mask

    def bits(mask):
        out = []
        while mask:
            low = mask & -mask
            out.append(low.bit_length() - 1)
            mask ^= low
        return out

    by_cons = collections.defaultdict(lambda: [0.0, 0.0])
    by_src = collections.defaultdict(lambda: [0.0, 0.0])
    regs = collections.Counter()
    reg_area = collections.Counter()
    for idx in range(len(cells)):
        if kind[idx] == "seq":
            g = groups[idx]
            a = areas.get(cells[idx][0], 0.0)
            regs[g] += 1
            reg_area[g] += a
    for i in comb:
        a = areas.get(cells[i][0], 0.0)
        cg = bits(consumer[i]) or [gindex["output ports"]]
        for g in cg:
            by_cons[gnames[g]][0] += 1.0 / len(cg)
            by_cons[gnames[g]][1] += a / len(cg)
        sg = bits(source[i])
        if not sg:
            by_src["(constants)"][0] += 1
            by_src["(constants)"][1] += a
            continue
        w = [max(gbits[gnames[g]], 1) for g in sg]
        tot = float(sum(w))
        for g, wt in zip(sg, w):
            by_src[gnames[g]][0] += wt / tot
            by_src[gnames[g]][1] += a * wt / tot

    result = {"netlist": args.netlist, "cells": sum(1 for k in kind if k != "skip"),
              "registers": sum(regs.values()), "groups": {}}
    for g in set(list(by_cons) + list(by_src) + list(regs)):
        result["groups"][g] = {
            "unit": unit_of(g),
            "registers": regs.get(g, 0),
            "register_area": round(reg_area.get(g, 0.0), 1),
            "logic_by_consumer": round(by_cons[g][0], 1) if g in by_cons else 0,
            "logic_area_by_consumer": round(by_cons[g][1], 1) if g in by_cons else 0,
            "logic_by_source": round(by_src[g][0], 1) if g in by_src else 0,
            "logic_area_by_source": round(by_src[g][1], 1) if g in by_src else 0,
        }
    json.dump(result, open(args.json, "w"), indent=1, sort_keys=True)
    print("cells %d (macros and pads left out), registers %d, groups %d" %
          (result["cells"], result["registers"], len(result["groups"])))


if __name__ == "__main__":
    main()

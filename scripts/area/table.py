#!/usr/bin/env python3
"""Print the cells of attribute.py's result by unit and by structure, as
reStructuredText tables. A structure is a set of register groups, given
below by patterns on their names. Cells are its registers and the logic
that computes them (by consumer); the reading logic (by source) is the same
design's logic counted the other way, so the two logic columns overlap."""
import argparse
import collections
import json
import re
import sys

UNIT_NAMES = [
    ("u_core.u_dispatch", "Dispatcher"),
    ("u_core.u_buffer", "Stripe buffer"),
    ("u_core.u_drive_port", "Drive port"),
    ("u_core.u_host_port", "Host port"),
    ("u_core.u_lock", "Lock table"),
    ("u_core.u_xor", "XOR engine"),
    ("u_core.u_completion", "Completion unit"),
    ("u_core.u_spi", "SPI and register file"),
    ("u_core.u_mapper", "Mapper"),
    ("u_core.u_mbist", "MBIST"),
]

STRUCTURES = {
    "u_core.u_dispatch": [
        ("Member-tag states, 60 x 4 bits, and their next-state logic", r"tag_state$"),
        ("Member-tag owners, 60 entry indexes, and their reads", r"tag_own(er|ed)$"),
        ("Member-tag ages and the timeout tick", r"(tag_age|member_timeout_set|tick_count|tick)$"),
        ("Member-tag flags (write list, reissued, data bad, beyond)", r"tag_(new_list|reissued|data_bad|beyond)$"),
        ("Row descriptors of 24 entries (row, tag, parity, first, count, flags)", r"desc_\w+$"),
        ("Per-entry operation state (stage, around, avoid, failed, sequence, flags)", r"op_(stage|around|avoid|failed|seq|err|read_bad|rebuild|parity_job|skip_phase|phase_done)$"),
        ("Counts summed over every tag or entry each cycle", r"(op_cmds|sum_\w+|member_busy|member_cmds_out)$"),
        ("Sequence ring of 32 entries", r"ring_\w+$"),
        ("Row plan and slot fill, per sector offset", r"(u_plan\.\w+|plan_\w+|used_banks|fill_\w+|abandon_col|free_mask_q)$"),
        ("Row sequencer", r"seq_\w+$"),
        ("Transmit pick and command build", r"tx_\w+$"),
        ("Receive side", r"(rx_\w+|rxq_\w+|read_tag\w*)$"),
        ("Host data phases", r"(host_\w+|phase_\w+)$"),
        ("XOR jobs", r"xor_\w+$"),
        ("Ends, aborts and releases", r"(op_end_\w+|end_\w+|row_end_\w+|abort_\w+|release_\w+)$"),
        ("Member-command context port", r"(u_ctx_member\.\S+|ctx_\w+)$"),
        ("Link slot stages", r"u_\w+_slot\.\S+$"),
    ],
    "u_core.u_buffer": [
        ("Write data registers and the crossbar into A_DIN", r"(write_data_q|write_select_q|gen_bank\.u_bank\.(din_q|u_macro))$"),
        ("Bank read registers, 12 x 64, and the return muxes that read them", r"gen_bank\.u_bank\.rdata$"),
        ("Return stages to the link and SPI readers", r"gen_return\.\w+$"),
        ("XOR street and spine stages", r"(street_xor_q|xor_\w+)$"),
        ("Bank address and controls at the pins", r"gen_bank\.u_bank\.(addr_q|men_q|ren_q|wen_q|u_clock_gate\.u_cell)$"),
        ("BIST compare in each wrapper", r"gen_bank\.u_bank\.u_bist\.\w+$"),
        ("Slot allocator", r"u_allocator\.\w+$"),
    ],
}


def plain(group):
    return group.replace("[*]", "")


def table(title_row, rows):
    out = [".. list-table::", "   :header-rows: 1", "   :widths: 44 11 11 11 11 12", ""]
    for i, row in enumerate([title_row] + rows):
        for j, cell in enumerate(row):
            out.append(("   * - " if j == 0 else "     - ") + str(cell))
    return "\n".join(out)


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("json")
    ap.add_argument("--unit", help="structures of one unit (u_core.u_dispatch, u_core.u_buffer)")
    ap.add_argument("--before", help="an earlier result: units side by side, earlier first")
    args = ap.parse_args()
    data = json.load(open(args.json))
    groups = data["groups"]
    header = ["Part", "Cells", "Registers", "Computing logic", "Reading logic", "Area (um2)"]

    def add(acc, v):
        acc[0] += v["registers"] + v["logic_by_consumer"]
        acc[1] += v["registers"]
        acc[2] += v["logic_by_consumer"]
        acc[3] += v["logic_by_source"]
        acc[4] += v["register_area"] + v["logic_area_by_consumer"]

    if args.before:
        def by_unit(d):
            units = collections.defaultdict(lambda: [0.0] * 5)
            for g, v in d["groups"].items():
                add(units[v["unit"]], v)
            return units
        old, new = by_unit(json.load(open(args.before))), by_unit(data)
        rows = []
        keys = [k for k, _ in UNIT_NAMES]
        rest = [k for k in set(old) | set(new) if k not in keys]
        for key, name in UNIT_NAMES + [(None, "Resets, pads and the rest"), (0, "Total")]:
            if key is None:
                pick = lambda u: [sum(u[k][i] for k in rest if k in u) for i in range(5)]
            elif key == 0:
                pick = lambda u: [sum(v[i] for v in u.values()) for i in range(5)]
            else:
                pick = lambda u, key=key: u.get(key, [0.0] * 5)
            a, b = pick(old), pick(new)
            rows.append([name] + ["{:,.0f}".format(x) for x in (a[0], b[0], a[1], b[1], a[4], b[4])])
        out = [".. list-table::", "   :header-rows: 1", "   :widths: 28 12 12 12 12 12 12", ""]
        for row in [["Unit", "Cells before", "Cells after", "Registers before", "Registers after",
                     "Area before (um2)", "Area after (um2)"]] + rows:
            for j, cell in enumerate(row):
                out.append(("   * - " if j == 0 else "     - ") + str(cell))
        print("\n".join(out))
        return

    if not args.unit:
        units = collections.defaultdict(lambda: [0.0] * 5)
        for g, v in groups.items():
            add(units[v["unit"]], v)
        rows = []
        rest = [0.0] * 5
        named = dict(UNIT_NAMES)
        for key, name in UNIT_NAMES:
            u = units.pop(key, [0.0] * 5)
            rows.append([name] + ["{:,.0f}".format(x) for x in u])
        for u in units.values():
            for i in range(5):
                rest[i] += u[i]
        rows.append(["Resets, pads and the rest"] + ["{:,.0f}".format(x) for x in rest])
        total = [sum(float(r[i + 1].replace(",", "")) for r in rows) for i in range(5)]
        rows.append(["Total"] + ["{:,.0f}".format(x) for x in total])
        print(table(header, rows))
        return

    patterns = STRUCTURES.get(args.unit)
    if patterns is None:
        sys.exit("no structures listed for " + args.unit)
    acc = collections.OrderedDict((name, [0.0] * 5) for name, _ in patterns)
    other = [0.0] * 5
    prefix = args.unit + "."
    for g, v in groups.items():
        if v["unit"] != args.unit:
            continue
        local = plain(g)[len(prefix):]
        for name, pat in patterns:
            if re.fullmatch(pat, local):
                add(acc[name], v)
                break
        else:
            add(other, v)
    rows = [[name] + ["{:,.0f}".format(x) for x in a] for name, a in acc.items()]
    rows.append(["Other control"] + ["{:,.0f}".format(x) for x in other])
    total = [sum(a[i] for a in acc.values()) + other[i] for i in range(5)]
    rows.append(["Total"] + ["{:,.0f}".format(x) for x in total])
    print(table(header, rows))


if __name__ == "__main__":
    main()

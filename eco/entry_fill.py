#!/usr/bin/env python3
# ==============================================================================
# entry_fill.py -- edit list of the entry fill change on the release 1.3 layout
# ==============================================================================
#
# Writes eco/entry_fill.eco, the metal-only form of the entry fill register
# and its policy terms (interface specification, sections 2 and 3.1), as
# spare cells of the release 1.3 layout wired to its nets. The nets named
# here are those of the release 1.3 netlist; the ECO stage checks each one
# before it edits. Run from the repository root:
#
#     python3 eco/entry_fill.py > eco/entry_fill.eco
#
# The line 'register RTL INST' names the RTL register that a taken spare
# flop holds. It changes nothing in the layout; the equivalence proof reads
# it as its register map.
#
# The logic, with QN the complement of a flop's state:
#
#   entry fill:  D = en ? (rst_n & d2) : q, en = packet | reset (the
#                configuration gate's enable), a spare scan flop on the
#                ungated tree with its hold multiplexer in its own cluster
#   pe        =  policy & entry fill
#   lower[k]  =  pe & valid[0] & ... & valid[k-1]           (k = 1 to 3)
#   take[0]   =  default | (pe & !valid[0])   drives the old default net
#   take[k]   =  lower[k] & !valid[k]
#   valid'[k] =  valid[k] | lower[k]
#   offset'[k][b] = offset[k][b] & !take[k]     replaces the inverter of QN
#
# Each gate names its cluster; the kind is taken from the gates of that
# cluster that can make the function (a NOR2 also from NOR3 with one input
# left tied, from AOI21 with A1 and A2 joined, or from AOI22 with each pair
# joined; a NAND2 also from OAI21 with A1 and A2 joined or from AOI22 with
# B1 and B2 left tied).

import sys

# Nets of the release 1.3 netlist
POLICY_N   = "_011020_"            # u_fill.policy QN
RESET_N    = "_011021_"            # u_reset.fill_reset QN (not in reset)
DATA2      = "_018222_"            # f0_data[2], inverter of segment_data[2] QN
CONFIG_EN  = "_027092_"            # enable of u_fill.u_config_gate
VALID_N    = ["_007609_", "_007610_", "_007611_", "_007612_"]   # f0_entry_valid QN
VALID      = ["_015228_", "_015229_", "_015230_", "_015231_"]   # their inverters
DEFAULT    = "_015709_"            # policy & no valid entry, AND5 _056147_
DEFAULT_GATE = "_056147_"

# Scan link through the new flop. Chains 13 to 15 hold 689 flops and the
# others 690, and none of the three reaches the west part, so the flop joins
# chain 13 at its link from u_queue.g_entry[0].vector[226] to
# g_entry[2].vector[150], which runs through a hold buffer (hold16178) of its
# own. The buffer drives the new flop's SI, and the cluster's BUFx4f drives
# the link back, so no functional net carries the long scan wires.
SCAN_FROM_NET = "net13548"
SCAN_TO       = "u_queue.g_entry[2].vector[150]$_DFF_P_"
SCAN_ENABLE   = "net2453"            # scan enable of the flops beside the cluster

# Offset bits 6 to 23 (entries 1 to 3): QN of f0_entry_offset[b], and the
# pin that the old inverter drives (the side flop's D, or the hold buffer
# in front of it), with the inverter's output net
OFFSETS = {
    6:  ("_007591_", "u_fill.side_entry_offset[1][6]$_DFF_P_", "D", "_014806_"),
    7:  ("_007592_", "hold18169", "A", "_014875_"),
    8:  ("_007593_", "u_fill.side_entry_offset[1][8]$_DFF_P_", "D", "_014938_"),
    9:  ("_007594_", "u_fill.side_entry_offset[1][9]$_DFF_P_", "D", "_015227_"),
    10: ("_007595_", "hold17359", "A", "_016282_"),
    11: ("_007596_", "hold17044", "A", "_016334_"),
    12: ("_007597_", "u_fill.side_entry_offset[1][12]$_DFF_P_", "D", "_016385_"),
    13: ("_007598_", "u_fill.side_entry_offset[1][13]$_DFF_P_", "D", "_016436_"),
    14: ("_007599_", "hold18167", "A", "_017117_"),
    15: ("_007600_", "u_fill.side_entry_offset[1][15]$_DFF_P_", "D", "_017974_"),
    16: ("_007601_", "hold17036", "A", "_018032_"),
    17: ("_007602_", "hold18153", "A", "_018116_"),
    18: ("_007603_", "hold18174", "A", "_018172_"),
    19: ("_007604_", "u_fill.side_entry_offset[1][19]$_DFF_P_", "D", "_019138_"),
    20: ("_007605_", "u_fill.side_entry_offset[1][20]$_DFF_P_", "D", "_019640_"),
    21: ("_007606_", "u_fill.side_entry_offset[1][21]$_DFF_P_", "D", "_019978_"),
    22: ("_007607_", "hold18156", "A", "_020027_"),
    23: ("_007608_", "hold17358", "A", "_020075_"),
}
OFFSET_CLUSTER = {
    10: "strip_00", 11: "strip_00", 16: "strip_00", 17: "strip_00", 22: "strip_00",
    18: "strip_01", 19: "strip_01",
    7: "strip_09", 8: "strip_09", 9: "strip_09", 12: "strip_09", 14: "strip_09",
    6: "strip_08", 15: "strip_08", 21: "strip_08", 23: "strip_08",
    13: "decode_00", 20: "decode_00",
}

# Cells of a cluster by kind, as the spare plan names them
CLUSTER_KINDS = {"inv": 2, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "aoi21": 1,
                 "oai21": 1, "aoi22": 1, "xor2": 1, "nand3": 1, "nor3": 1, "dff": 1,
                 "buf": 1}

# Function -> kinds that can make it, in order of preference, with the pins
# that each logical input goes to (a list joins pins) and the pins left tied
FORMS = {
    "INV":   [("inv",   [["A"]], [])],
    "BUF":   [("buf",   [["A"]], [])],
    "AND2":  [("and2",  [["A"], ["B"]], [])],
    "OR2":   [("or2",   [["A"], ["B"]], [])],
    "NAND3": [("nand3", [["A"], ["B"], ["C"]], [])],
    "AOI22": [("aoi22", [["A1"], ["A2"], ["B1"], ["B2"]], [])],
    "NOR2":  [("nor2",  [["A"], ["B"]], []),
              ("nor3",  [["A"], ["B"]], ["C"]),
              ("aoi21", [["A1", "A2"], ["B"]], []),
              ("aoi22", [["A1", "A2"], ["B1", "B2"]], [])],
    "NAND2": [("nand2", [["A"], ["B"]], []),
              ("oai21", [["A1", "A2"], ["B"]], []),
              ("aoi22", [["A1"], ["A2"]], ["B1", "B2"])],
}
INPUTS = {"inv": ["A"], "buf": ["A"], "and2": ["A", "B"], "or2": ["A", "B"],
          "nand2": ["A", "B"], "nor2": ["A", "B"], "nand3": ["A", "B", "C"],
          "nor3": ["A", "B", "C"], "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
          "aoi22": ["A1", "A2", "B1", "B2"], "xor2": ["A", "B"],
          "dff": ["D", "SE", "SI"]}

# Tie cell 0 drives the cluster's first row, tie cell 1 its second (spare plan)
ROW_B = {"buf", "oai21", "nand2", "nor2", "nor3", "and2", "or2", "inv"}

used = set()
edits = []


def tie_net(cluster, kind):
    return f"spare_{cluster}_lo_{1 if kind in ROW_B else 0}"


def take(cluster, function):
    for kind, groups, tied in FORMS[function]:
        for n in range(CLUSTER_KINDS[kind]):
            inst = f"spare_{cluster}_{kind}_{n}"
            if inst not in used:
                used.add(inst)
                return inst, kind, groups, tied
    sys.exit(f"entry_fill.py: no free cell for {function} in {cluster}")


def gate(label, function, cluster, inputs, output, new_output=True):
    inst, kind, groups, tied = take(cluster, function)
    tie = tie_net(cluster, kind)
    edits.append(f"# {label}: {function} as {kind}")
    edits.append(f"take    {inst}")
    for pins, net in zip(groups, inputs):
        for pin in pins:
            edits.append(f"cut     {inst} {pin} {tie}")
            edits.append(f"connect {inst} {pin} {net}")
    if new_output:
        edits.append(f"net     {output}")
    edits.append(f"connect {inst} Y {output}")
    return inst


def main():
    edits.append("# Edit list of the entry fill change on the release 1.3 layout.")
    edits.append("# Generated by eco/entry_fill.py; edit that script, not this file.")
    edits.append("# take INST | net NET | cut INST PIN NET | connect INST PIN NET | register RTL INST")
    edits.append("")

    # Entry fill register with its hold multiplexer, beside the scan link
    edits.append("# ---- entry fill register (cluster chains_09)")
    edits.append("net     eco_ef_n")
    gate("hold select", "INV", "chains_09", [CONFIG_EN], "eco_ef_hold")
    gate("load value, inverted", "NAND2", "chains_09", [RESET_N, DATA2], "eco_ef_load_n")
    gate("next state", "AOI22", "chains_09",
         [CONFIG_EN, "eco_ef_load_n", "eco_ef_hold", "eco_ef_n"], "eco_ef_d")
    flop = "spare_chains_09_dff_0"
    used.add(flop)
    tie = tie_net("chains_09", "dff")
    edits.append("# entry fill flop; QN is the complement of the register")
    edits.append(f"take    {flop}")
    edits.append(f"cut     {flop} D {tie}")
    edits.append(f"connect {flop} D eco_ef_d")
    edits.append(f"connect {flop} QN eco_ef_n")
    edits.append(f"register u_fill.entry_fill {flop}")
    edits.append("# scan: chain 13 passes through the new flop")
    edits.append(f"cut     {flop} SE {tie}")
    edits.append(f"connect {flop} SE {SCAN_ENABLE}")
    edits.append(f"cut     {SCAN_TO} SI {SCAN_FROM_NET}")
    edits.append(f"cut     {flop} SI {tie}")
    edits.append(f"connect {flop} SI {SCAN_FROM_NET}")
    gate("scan out to chain 13", "BUF", "chains_09", ["eco_ef_n"], "eco_ef_scan")
    edits.append(f"connect {SCAN_TO} SI eco_ef_scan")
    edits.append("")

    # policy & entry fill beside the policy flop, driven south
    edits.append("# ---- policy and entry fill (cluster decode_19), buffered to the strip")
    gate("policy and entry fill", "NOR2", "decode_19", [POLICY_N, "eco_ef_n"], "eco_pe_local")
    gate("long wire to the entry policy", "BUF", "decode_19", ["eco_pe_local"], "eco_pe")
    edits.append("")

    # Entry 0: the default net now carries take[0]
    edits.append("# ---- take[0] (cluster strip_00): the AND5 moves to a net of its own")
    edits.append(f"cut     {DEFAULT_GATE} Y {DEFAULT}")
    edits.append(f"net     eco_default")
    edits.append(f"connect {DEFAULT_GATE} Y eco_default")
    gate("pe and entry 0 invalid", "AND2", "strip_00", ["eco_pe", VALID_N[0]], "eco_take0_fill")
    gate("take[0]", "OR2", "strip_00", ["eco_default", "eco_take0_fill"], DEFAULT, new_output=False)
    edits.append("")

    edits.append("# ---- lower[k], take[k] and valid'[k] for entries 1 to 3")
    gate("lower[1], inverted", "NAND2", "strip_00", ["eco_pe", VALID[0]], "eco_lower1_n")
    gate("lower[2], inverted", "NAND3", "strip_00", ["eco_pe", VALID[0], VALID[1]], "eco_lower2_n")
    gate("lower[3], inverted", "OR2", "strip_01", ["eco_lower2_n", VALID_N[2]], "eco_lower3_n")
    lower_n = {1: "eco_lower1_n", 2: "eco_lower2_n", 3: "eco_lower3_n"}
    valid_cluster = {1: "strip_00", 2: "strip_01", 3: "strip_01"}
    for k in (1, 2, 3):
        gate(f"take[{k}]", "NOR2", "strip_01", [lower_n[k], VALID[k]], f"eco_take{k}")
    for k in (1, 2, 3):
        flop_k = f"u_fill.side_entry_valid[1][{k}]$_DFF_P_"
        edits.append(f"cut     {flop_k} D {VALID[k]}")
        gate(f"valid'[{k}]", "NAND2", valid_cluster[k], [VALID_N[k], lower_n[k]], f"eco_valid{k}")
        edits.append(f"connect {flop_k} D eco_valid{k}")
    edits.append("")

    edits.append("# ---- offsets of entries 1 to 3 cleared on take[k]")
    for bit in sorted(OFFSETS):
        qn, inst, pin, old = OFFSETS[bit]
        k = bit // 6
        edits.append(f"cut     {inst} {pin} {old}")
        gate(f"offset bit {bit}", "NOR2", OFFSET_CLUSTER[bit], [qn, f"eco_take{k}"], f"eco_offset{bit}")
        edits.append(f"connect {inst} {pin} eco_offset{bit}")

    edits.append("")
    edits.append(f"# {len(used)} spare cells taken")
    print("\n".join(edits))


if __name__ == "__main__":
    main()

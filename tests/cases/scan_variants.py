#!/usr/bin/env python3
"""Writes the scan trace cases derived from scan_swapped.v into a folder, with cases.tsv to run them.

Each line of cases.tsv holds the case, the exit status that the trace must
give, a line that its output must hold, and the trace's netlist arguments.
"""
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TILES = 8

# The three links that put core_q[2] and core_q[3] in each other's place
UNSWAP = [
    (".SI(core_qn[3]),\n    .QN(core_qn[2])", ".SI(core_qn[1]),\n    .QN(core_qn[2])"),
    (".SI(core_qn[1]),\n    .QN(core_qn[3])", ".SI(core_qn[2]),\n    .QN(core_qn[3])"),
    (".SI(core_qn[2]),\n    .QN(core_qn[4])", ".SI(core_qn[3]),\n    .QN(core_qn[4])"),
]

TILE_VARIANTS = {
    "tile_branch": (
        [(".A(ring_qn[3]),\n    .Y(scan_out[1])", ".A(core_qn[5]),\n    .Y(scan_out[1])")],
        "chain 0 branches after core_q[5]$_DFF_P_ to scan_out[0], scan_out[1]"),
    "tile_open": (
        [(".A(core_qn[5]),\n    .Y(scan_out[0])", ".A(tie_low),\n    .Y(scan_out[0])")],
        "chain 0 ends on no port after core_q[5]$_DFF_P_"),
    "tile_twice": (
        [(".SI(ring_qn[2]),\n    .QN(ring_qn[3])", ".SI(ring_qn[2]),\n    .QN(core_qn[1])")],
        "chain 1 reaches core_q[2]$_DFF_P_ a second time after ring_q[3]$_DFFE_PP_, first in chain 0"),
    "tile_clock": (
        [("\\core_q[4]$_DFF_P_  (\n    .CLK(clk_gated)", "\\core_q[4]$_DFF_P_  (\n    .CLK(clk_ring_buffered)")],
        "chain 0 reaches core_q[4]$_DFF_P_ after core_q[3]$_DFF_P_, clocked by clk_ring"),
    "tile_unchained": (
        [(".SI(core_qn[3]),\n    .QN(core_qn[4])", ".SI(tie_low),\n    .QN(core_qn[4])"),
         (".A(core_qn[4]),\n    .Y(core_q4_inverted)", ".A(core_qn[3]),\n    .Y(core_q4_inverted)")],
        "scan flop in no chain: core_q[4]$_DFF_P_"),
}


def edit(text, edits, name):
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: '{old}' is not in the tile exactly once")
        text = text.replace(old, new)
    return text


def top_netlist(ring_order, scan_outs, ring_clocks):
    """Eight clean tiles, with chain 9 through their ring chains in ring_order and two own flops per clock.

    scan_outs gives the top port of each tile's core chain, ring_clocks the
    clock net on each tile's clk_ring pin.
    """
    lines = [
        "module scan_top (clk_core, clk_ring, scan_en, scan_in, scan_out);",
        "  input clk_core;",
        "  input clk_ring;",
        "  input scan_en;",
        "  input [9:0] scan_in;",
        "  output [9:0] scan_out;",
        f"  wire [{TILES}:0] ring;",
        "  wire [1:0] core_rn;",
        "  wire [1:0] ring_rn;",
        "  wire tie_low;",
        "",
        "  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));",
        "  BUFx2_ASAP7_75t_R u_ring_in (.A(scan_in[9]), .Y(ring[0]));",
    ]
    for step, tile in enumerate(ring_order):
        lines.append(f"  scan_clean_tile u_tile{tile} (.clk_core(clk_core), .clk_ring({ring_clocks[tile]}), "
                     f".scan_en(scan_en), .scan_in({{ring[{step}], scan_in[{tile}]}}), "
                     f".scan_out({{ring[{step + 1}], scan_out[{scan_outs[tile]}]}}), .flag());")
    for clock, chain, net, first in (("clk_core", "core", "core_rn", "scan_in[8]"),
                                     ("clk_ring", "ring", "ring_rn", f"ring[{TILES}]")):
        for bit in range(2):
            source = first if bit == 0 else f"{net}[0]"
            lines.append(f"  SDFHx1_ASAP7_75t_R \\{chain}_r[{bit}]  (.CLK({clock}), .D(tie_low), .SE(scan_en), "
                         f".SI({source}), .QN({net}[{bit}]));")
    lines.append("  BUFx2_ASAP7_75t_R u_scan_out8 (.A(core_rn[1]), .Y(scan_out[8]));")
    lines.append("  BUFx2_ASAP7_75t_R u_scan_out9 (.A(ring_rn[1]), .Y(scan_out[9]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_variants.py FOLDER")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(HERE, "scan_swapped.v")) as handle:
        swapped = handle.read()
    tile_list = os.path.join(HERE, "scan_swapped_chains.txt")
    clean = edit(swapped, UNSWAP, "clean tile").replace("scan_swapped_tile", "scan_clean_tile")
    clean = clean.replace("stitched in each other's place", "stitched in list order")

    def write(name, text):
        path = os.path.join(out, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    clean_tile = write("tile_clean.v", clean)
    cases = [("tile_clean", 0, "PASS: all 2 chains", f"--tile {clean_tile} {tile_list}")]
    for name, (edits, expected) in TILE_VARIANTS.items():
        path = write(f"{name}.v", edit(clean, edits, name))
        cases.append((name, 1, expected, f"--tile {path} {tile_list}"))

    top_list = write("top_chains.txt", "8 0 core_r[0]\n8 1 core_r[1]\n9 0 ring_r[0]\n9 1 ring_r[1]\n")
    in_order = list(range(TILES))
    ring_clocks = {tile: "clk_ring" for tile in in_order}
    tops = {
        "top_clean": (in_order, in_order, ring_clocks, 0, "PASS: all 12 chains"),
        "top_ring_order": ([0, 1, 2, 4, 3, 5, 6, 7], in_order, ring_clocks, 1,
                           "chain 9 differs from the list at position 3: traced u_tile4 chain 1, list u_tile3 chain 1"),
        "top_port": (in_order, [0, 1, 3, 2, 4, 5, 6, 7], ring_clocks, 1,
                     "chain 2 ends on scan_out[3] after u_tile2.scan_out[0]"),
        "top_clock": (in_order, in_order, {**ring_clocks, 5: "clk_core"}, 1,
                      "chain 9 enters u_tile5 at scan_in[1] after u_tile4.scan_out[1], its chain clocked by clk_core"),
    }
    for name, (order, scan_outs, clocks, status, expected) in tops.items():
        path = write(f"{name}.v", top_netlist(order, scan_outs, clocks))
        cases.append((name, status, expected, f"--tile {clean_tile} {tile_list} --top {path} {top_list}"))

    write("cases.tsv", "".join(f"{name}\t{status}\t{expected}\t{inputs}\n" for name, status, expected, inputs in cases))
    print(f"{len(cases)} scan trace cases in {out}")


if __name__ == "__main__":
    main()

"""Hand-made mutants of the last-drop ECO's logic, for the three new bench runs.

python3 tests/cases/eco_hand_mutants.py NAME SOURCES COPY copies the patched sources (build/eco/src)
to COPY with mutant NAME applied; each must fail at least one of the runs in eco/runs
(eco/bench.sh COPY FOLDER eco/runs). With no arguments it lists the names.
"""
import shutil
import sys

MUTANTS = {
 "M1_drop_range_only": ("rtl/ord_tile_regs.v", "wire drop = cpl_range_drop | cpl_dup_drop;", "wire drop = cpl_range_drop;"),
 "M2_drop_dup_only": ("rtl/ord_tile_regs.v", "wire drop = cpl_range_drop | cpl_dup_drop;", "wire drop = cpl_dup_drop;"),
 "M3_clear_0x15_only": ("rtl/ord_tile_regs.v", "((access_addr == ADDR_LAST_DROP) | (access_addr == ADDR_LAST_DROP_SEQ))", "(access_addr == ADDR_LAST_DROP)"),
 "M4_clear_0x16_only": ("rtl/ord_tile_regs.v", "((access_addr == ADDR_LAST_DROP) | (access_addr == ADDR_LAST_DROP_SEQ))", "(access_addr == ADDR_LAST_DROP_SEQ)"),
 "M5_clear_on_reads": ("rtl/ord_tile_regs.v", "wire clear = store &", "wire clear = write_phase &"),
 "M6_clear_wins": ("rtl/ord_tile_regs.v", "end else if (drop) begin\n            last_held <= 1'b1;", "end else if (drop & ~clear) begin\n            last_held <= 1'b1;"),
 "M7_kind_swapped": ("rtl/ord_tile_regs.v", "last_range <= cpl_range_drop;", "last_range <= cpl_dup_drop;"),
 "M8_sequence_no_reset": ("rtl/ord_tile_regs.v", "            last_sequence <= 12'd0;\n        end else if (drop) begin", "        end else if (drop) begin"),
 "M9_ring_reset_clears": ("rtl/ord_tile_regs.v", "always @(posedge clk_last_drop) begin\n        if (!rst_core_n) begin", "always @(posedge clk_last_drop) begin\n        if (!port_reset_n) begin"),
 "M10_gate_no_drop": ("rtl/ord_tile_regs.v", ".enable     (drop | clear | ~rst_core_n),", ".enable     (clear | ~rst_core_n),"),
 "M11_judge_domain_early": ("rtl/ord_cpl_in.v", "judge_domain   <= c3_domain;", "judge_domain   <= c2_domain;"),
 "M12_c3_sequence_early": ("rtl/ord_cpl_in.v", "c3_sequence  <= c2_sequence;", "c3_sequence  <= c1_sequence;"),
 "M13_clear_held_only": ("rtl/ord_tile_regs.v", "end else if (clear) begin\n            last_held <= 1'b0;\n            last_range <= 1'b0;\n            last_dup <= 1'b0;\n            last_domain <= 5'd0;\n            last_sequence <= 12'd0;", "end else if (clear) begin\n            last_held <= 1'b0;\n            last_range <= 1'b0;\n            last_dup <= 1'b0;"),
 "M14_sequence_clear_wins": ("rtl/ord_tile_regs.v", "last_sequence <= cpl_sequence;", "last_sequence <= clear ? 12'd0 : cpl_sequence;"),
 "M15_held_no_reset": ("rtl/ord_tile_regs.v", "        if (!rst_core_n) begin\n            last_held <= 1'b0;\n", "        if (!rst_core_n) begin\n"),
 "M16_read_bits_swapped": ("rtl/ord_tile_regs.v", "{last_held, last_dup, last_range, 8'd0, last_domain}", "{last_held, last_range, last_dup, 8'd0, last_domain}"),
 "M17_judge_gate_late": ("rtl/ord_cpl_in.v", ".enable     (c3_valid | ~rst_n),\n        .test_enable(scan_en),\n        .clk_gated  (judge_clk)", ".enable     (c2_valid | ~rst_n),\n        .test_enable(scan_en),\n        .clk_gated  (judge_clk)"),
 "M18_drop_lost_to_counter_write": ("rtl/ord_tile_regs.v", "wire drop = cpl_range_drop | cpl_dup_drop;", "wire drop = (cpl_range_drop & ~(store & (access_addr == ADDR_CPL_RANGE_DROPS))) | (cpl_dup_drop & ~(store & (access_addr == ADDR_CPL_DUP_DROPS)));"),
}

if len(sys.argv) == 1:
    print("\n".join(MUTANTS))
    sys.exit(0)
name, sources, copy = sys.argv[1:4]
path, old, new = MUTANTS[name]
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(sources, copy)
text = open(f"{copy}/{path}").read()
if text.count(old) != 1:
    sys.exit(f"{name}: the text to change occurs {text.count(old)} times in {path}")
open(f"{copy}/{path}", "w").write(text.replace(old, new))

#!/usr/bin/env python3
# =====================================================================
# prove.py   equivalence proofs of the sign-off's surviving mutants
# =====================================================================
#
# Usage: prove.py PROOF [--step NAME] [--work DIR] [--mutation NAME] [--expect pass|fail]
#        prove.py --all [--work DIR]
#        prove.py --list
#
# A proof is one or more steps. Each step copies the RTL files it needs
# from rtl/ into a scratch folder, removes their assertions (the sign-off
# reads the RTL without them), writes a second copy of the mutated module
# with the mutation applied and _mut added to its name, and runs SymbiYosys
# or Yosys on a harness from tests/mutants/harness. A lemma step has no
# mutated copy: it states a fact of the design as written.
#
# A step passes only on a proved result: "DONE (PASS" from sby in prove
# mode, or in bmc mode for a check whose bound is complete by itself (it
# starts from a free state), and "Equivalence successfully proven" from
# Yosys. A counterexample refutes the step. Anything else, a timeout, an
# undecided engine, a tool error or a step not written yet, is an error,
# and fails the proof too.
#
# --mutation adds another mutation to the proof's own in every step that
# mutates the same module (a lemma step takes it into the RTL copy
# itself). With --expect fail the run passes only if a
# step is refuted, which shows that the harness catches a mutant that the
# testbench catches. --all runs every proof, and every such self-test on
# the one step that it names.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
HARNESS = os.path.join(ROOT, "tests", "mutants", "harness")
RTL = os.path.join(ROOT, "rtl")
MODELS = os.path.join(ROOT, "sim", "models")

# ---------------------------------------------------------------------
# Mutations, as text edits of one RTL file. Each names the sign-off's
# description (mutants/mutants.csv of the mutants check, seed 0).
# ---------------------------------------------------------------------

MUTATIONS = {
    # dace_part mutant 8: "rtl/part_cfg.sv:35: rst stuck at 0 as the
    # condition of 'bus_wr <= 1'b0;', in the logic of u_part_cfg.bus_wr"
    "part-8": ("part_cfg.sv", "part_cfg", [(
        "    if (rst) begin\n"
        "      bus_wr <= 1'b0;\n"
        "    end else begin\n"
        "      bus_wr <= cfg_wr;\n"
        "    end\n",
        "    bus_wr <= cfg_wr;\n")]),

    # dace_part mutant 102: "rtl/occ_despread.sv:44:
    # u_occ_despread.take_odd inverted as the condition of 'if (take_odd)
    # begin', in the logic of u_occ_despread.ls_last"
    "part-102": ("occ_despread.sv", "occ_despread", [(
        "    if (take_odd) begin\n"
        "      ls_first <= dd_first;\n"
        "      ls_last  <= dd_last;\n",
        "    if (!take_odd) begin\n"
        "      ls_last  <= dd_last;\n"
        "    end\n"
        "    if (take_odd) begin\n"
        "      ls_first <= dd_first;\n")]),

    # dace_part mutant 108: "rtl/part_egress.sv:65:
    # u_part_egress.sample[1] inverted (Yosys's $dff, pin Q, bit 1 of 15)"
    "part-108": ("part_egress.sv", "part_egress", [
        ("  logic [14:0] sample;\n",
         "  logic [14:0] sample;\n"
         "  logic [14:0] sample_q;\n"
         "  assign sample = sample_q ^ 15'd2;\n"),
        ("      sample         <= '0;\n", "      sample_q       <= '0;\n", 3),
        ("      sample       <= sample + 15'd1;\n", "      sample_q     <= sample + 15'd1;\n")]),

    # dace_top mutant 91: "rtl/joint_solve.sv:155:
    # u_part6.u_joint_solve.step_active stuck at 1" (the register's
    # output, for every reader)
    "top-91": ("joint_solve.sv", "joint_solve", [
        ("  logic         step_active;\n",
         "  logic         step_active;\n"
         "  logic         step_active_q;\n"
         "  assign step_active = 1'b1;\n"),
        ("      step_active <= 1'b0;\n", "      step_active_q <= 1'b0;\n", 2),
        ("      step_active <= 1'b1;\n", "      step_active_q <= 1'b1;\n")]),

    # dace_top mutant 107: "rtl/soft_skew.sv:104: bit 5 of a constant
    # inverted in 'if (rst) begin', in the logic of
    # u_part3.u_soft_skew.write_word (Yosys's $mux, pin B, bit 5 of 8)"
    "top-107": ("soft_skew.sv", "soft_skew", [(
        "      write_word <= '0;\n",
        "      write_word <= 8'h20;\n")]),

    # dace_top mutant 108: "rtl/est_fir.sv:121: u_part4.rst stuck at
    # 0 as the condition of 'if (rst) begin', in the logic of
    # u_part4.u_est_fir.flush_left". flush_left moves to a block of its
    # own with the same priority, less the reset.
    "top-108": ("est_fir.sv", "est_fir", [
        ("      warm          <= '0;\n"
         "      flush_left    <= '0;\n",
         "      warm          <= '0;\n"),
        ("      beat          <= '0;\n"
         "      flush_left    <= flush_left - 3'd1;\n",
         "      beat          <= '0;\n"),
        ("      warm          <= warm_next;\n"
         "      flush_left    <= head[129] ? 3'(AHEAD) : 3'd0;\n",
         "      warm          <= warm_next;\n"),
        ("  // =====================================================================\n"
         "  // Operand select\n",
         "  always_ff @(posedge fir_clk) begin\n"
         "    if (take_flush) begin\n"
         "      flush_left <= flush_left - 3'd1;\n"
         "    end else if (take_queue && head[128]) begin\n"
         "    end else if (take_queue) begin\n"
         "      flush_left <= head[129] ? 3'(AHEAD) : 3'd0;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  // =====================================================================\n"
         "  // Operand select\n")]),

    # dace_part mutant 14: "rtl/clock_gate.sv:12:
    # u_est_bank.u_est_ram0.u_rdata_gate.test_enable stuck at 1 at pin SE
    # of u_soft_skew.u_soft_ram1.u_rdata_gate.u_icg". The wrapper's scan_en
    # reaches only that pin, so lane 1's port is tied instead.
    "part-14": ("soft_skew.sv", "soft_skew", [(
        "  sram_256x128 u_soft_ram1 (\n"
        "    .clk     (clk),\n"
        "    .rst     (rst),\n"
        "    .scan_en (scan_en),\n",
        "  sram_256x128 u_soft_ram1 (\n"
        "    .clk     (clk),\n"
        "    .rst     (rst),\n"
        "    .scan_en (1'b1),\n")]),

    # dace_part mutant 15: "rtl/sram_256x128.sv:43: rst inverted in
    # 'read_taken | rst', in the logic of
    # u_soft_skew.u_soft_ram1.u_rdata_gate.enable". The wrapper's rst
    # reaches only that term, so lane 1's port is inverted instead.
    "part-15": ("soft_skew.sv", "soft_skew", [(
        "  sram_256x128 u_soft_ram1 (\n"
        "    .clk     (clk),\n"
        "    .rst     (rst),\n",
        "  sram_256x128 u_soft_ram1 (\n"
        "    .clk     (clk),\n"
        "    .rst     (~rst),\n")]),

    # dace_top mutant 22: "rtl/sram_64x256.sv:38:
    # u_part4.u_est_bank.u_est_ram0.we stuck at 0 in '~we', in the logic of
    # u_part4.u_est_bank.u_est_ram1.read_taken". The harness puts the
    # mutated wrapper beside bank 1 of est_bank, on the same pins.
    "top-22": ("sram_64x256.sv", "sram_64x256", [(
        "    read_taken <= ce & ~we;\n",
        "    read_taken <= ce & ~1'b0;\n")]),

    # est_fir reading ls_last only with ls_valid: not a mutant of the
    # sign-off, the second step of proof part-102
    "fir-masked": ("est_fir.sv", "est_fir", [(
        "queue[entry] <= {ls_last, ls_first, ls_data};",
        "queue[entry] <= {ls_last & ls_valid, ls_first, ls_data};")]),

    # Both copies of joint_solve for the solve steps of top mutant 91:
    # the multipliers' outputs become wires that the harness drives, equal
    # in the two copies whenever their operands are
    "solve-cut": ("joint_solve.sv", "joint_solve", [
        ("  logic signed [11:0] b_q_high;\n",
         "  logic signed [11:0] b_q_high;\n"
         "  wire  signed [29:0] cut_ii_low, cut_ii_high, cut_qq_low, cut_qq_high;\n"
         "  wire  signed [29:0] cut_iq_low, cut_iq_high, cut_qi_low, cut_qi_high;\n"),
        ("    product_ii_low  <= a_i1 * b_i_low;\n", "    product_ii_low  <= cut_ii_low;\n"),
        ("    product_ii_high <= a_i1 * b_i_high;\n", "    product_ii_high <= cut_ii_high;\n"),
        ("    product_qq_low  <= a_q1 * b_q_low;\n", "    product_qq_low  <= cut_qq_low;\n"),
        ("    product_qq_high <= a_q1 * b_q_high;\n", "    product_qq_high <= cut_qq_high;\n"),
        ("    product_iq_low  <= a_i1 * b_q_low;\n", "    product_iq_low  <= cut_iq_low;\n"),
        ("    product_iq_high <= a_i1 * b_q_high;\n", "    product_iq_high <= cut_iq_high;\n"),
        ("    product_qi_low  <= a_q1 * b_i_low;\n", "    product_qi_low  <= cut_qi_low;\n"),
        ("    product_qi_high <= a_q1 * b_i_high;\n", "    product_qi_high <= cut_qi_high;\n"),
    ]),

    # Both copies of corr for step corr_window_agrees: the rounded
    # products become wires that the harness drives, equal in the two
    # copies whenever their operands are
    "corr-cut": ("corr.sv", "corr", [
        ("  logic signed [19:0] term_q [2][4];\n",
         "  logic signed [19:0] term_q [2][4];\n"
         "  wire         [159:0] cut_term_i, cut_term_q;\n"),
        ("        term_i[lane][layer] <= sum_i[22:3];\n",
         "        term_i[lane][layer] <= cut_term_i[20*(4*lane + layer) +: 20];\n"),
        ("        term_q[lane][layer] <= sum_q[22:3];\n",
         "        term_q[lane][layer] <= cut_term_q[20*(4*lane + layer) +: 20];\n"),
    ]),

    # Mutants that the partition's testbench catches, for the self-tests

    # dace_top mutant 24 of the release run (t39), caught by the top's
    # testbench: "rtl/clock_gate.sv:12:
    # u_inv_bcast.g_carrier[0].g_entry[0].u_gate.clk stuck at 1 at pin CLK
    # of u_inv_bcast.g_carrier[1].g_entry[3].u_gate.u_icg". Only that
    # instance's pin is tied.
    "release-top-24": ("inv_bcast.sv", "inv_bcast", [(
        "      clock_gate u_gate (\n"
        "        .clk         (clk),\n",
        "      clock_gate u_gate (\n"
        "        .clk         ((c == 1 && i == 3) ? 1'b1 : clk),\n")]),

    # dace_part mutant 0: "rtl/occ_despread.sv:40: u_occ_despread.take_odd
    # stuck at 0 in 'ls_valid <= 1'b0;', in the logic of ls_valid"
    "part-0": ("occ_despread.sv", "occ_despread", [(
        "      ls_valid <= take_odd;\n",
        "      ls_valid <= 1'b0;\n")]),

    # dace_part mutant 4: "rtl/part_ingress.sv:66: u_part_ingress.ig_valid
    # inverted" (the register's output, for every reader)
    "part-4": ("part_ingress.sv", "part_ingress", [
        ("  logic running;\n",
         "  logic running;\n"
         "  logic ig_valid_q;\n"
         "  assign ig_valid = ~ig_valid_q;\n"),
        ("      ig_valid  <= 1'b0;\n", "      ig_valid_q <= 1'b0;\n", 2),
        ("      ig_valid  <= 1'b1;\n", "      ig_valid_q <= 1'b1;\n")]),

    # dace_part mutant 6: "rtl/part_egress.sv:65:
    # u_part_egress.grid_out_sop stuck at 0"
    "part-6": ("part_egress.sv", "part_egress", [
        ("  logic [14:0] sample;\n",
         "  logic [14:0] sample;\n"
         "  logic        grid_out_sop_q;\n"
         "  assign grid_out_sop = 1'b0;\n"),
        ("      grid_out_sop   <= 1'b0;\n", "      grid_out_sop_q <= 1'b0;\n", 2),
        ("      grid_out_sop   <= 1'b1;\n", "      grid_out_sop_q <= 1'b1;\n"),
        ("      grid_out_sop <= 1'b0;\n", "      grid_out_sop_q <= 1'b0;\n")]),

    # dace_part mutant 101: "rtl/est_fir.sv:192: u_est_fir.product_valid
    # stuck at 1" (the register's output, for every reader)
    "part-101": ("est_fir.sv", "est_fir", [
        ("  logic              product_valid;\n",
         "  logic              product_valid;\n"
         "  logic              product_valid_q;\n"
         "  assign product_valid = 1'b1;\n"),
        ("      product_valid <= 1'b0;\n", "      product_valid_q <= 1'b0;\n"),
        ("      product_valid <= select_valid;\n", "      product_valid_q <= select_valid;\n")]),

    # dace_part mutant 31: "rtl/part_egress.sv:95: u_part_egress.est_out_sow
    # stuck at 1"
    "part-31": ("part_egress.sv", "part_egress", [
        ("  logic [14:0] sample;\n",
         "  logic [14:0] sample;\n"
         "  logic        est_out_sow_q;\n"
         "  assign est_out_sow = 1'b1;\n"),
        ("    est_out_sow       <= eb_sow;\n", "    est_out_sow_q     <= eb_sow;\n")]),

    # dace_part mutant 17: "rtl/joint_solve.sv:168: bit 4 of a constant
    # inverted in 'if (fire) begin', in the logic of u_joint_solve.step"
    "part-17": ("joint_solve.sv", "joint_solve", [(
        "      step       <= '0;\n",
        "      step       <= 6'd16;\n")]),

    # dace_part mutant 1: "rtl/soft_skew.sv:90: rst stuck at 1 as the
    # condition of 'if (rst) begin', in the logic of u_soft_skew.in_pass"
    "part-1": ("soft_skew.sv", "soft_skew", [
        ("      in_pass <= 1'b1;\n", "      in_pass <= 1'b0;\n"),
        ("      in_pass <= (sample != LAST_SAMPLE);\n", "      in_pass <= 1'b0;\n")]),

    # dace_part mutant 15 of the release run (p12): "rtl/sram_256x128.sv:28:
    # u_soft_skew.u_soft_ram0.rdata[57] stuck at 1 (Yosys's $dff, pin Q,
    # bit 57 of 96)". Applied at the instance's output in soft_skew, so
    # that only the mutated copy's lane 0 macro is changed.
    "release-part-15": ("soft_skew.sv", "soft_skew", [
        ("  logic [127:0] ram_rdata [2];\n",
         "  logic [127:0] ram_rdata [2];\n"
         "  logic [127:0] ram0_rdata;\n"
         "  assign ram_rdata[0] = ram0_rdata | (128'd1 << 57);\n"),
        ("    .rdata   (ram_rdata[0])\n", "    .rdata   (ram0_rdata)\n")]),

    # dace_part mutant 22: "rtl/est_fir.sv:102: u_est_fir.beat[1] stuck at
    # 0 in 'beat == 3'd7', in the logic of u_est_fir.advance"
    "part-22": ("est_fir.sv", "est_fir", [(
        "  assign advance   = ~busy | (beat == 3'd7);\n",
        "  assign advance   = ~busy | ((beat & 3'b101) == 3'd7);\n")]),

    # dace_part mutant 76 of the release run's draw, drawn but not run by
    # the sign-off, which has no part_cfg mutant that the testbench
    # catches: "rtl/part_cfg.sv:64: u_part_cfg.bus_wr stuck at 0 as the
    # condition of 'end else if (bus_wr) begin', in the logic of
    # u_part_cfg.reg_nid"
    "release-part-76": ("part_cfg.sv", "part_cfg", [(
        "      if (bus_addr == REG_DMRS_NID) begin\n",
        "      if (1'b0) begin\n")]),

    # dace_part mutant 109: "rtl/est_bank.sv:66: bit 0 of a constant
    # inverted in 'start_count == 9'd1', in the logic of u_est_bank.start"
    "part-109": ("est_bank.sv", "est_bank", [(
        "  assign start      = start_count == 9'd1;\n",
        "  assign start      = start_count == 9'd0;\n")]),

    # dace_part mutant 104: "rtl/sram_64x256.sv:38:
    # u_est_bank.u_est_ram1.ce stuck at 1 in 'ce & ~we', in the logic of
    # u_est_bank.u_est_ram1.read_taken". Written so that it also applies
    # on top of top-22.
    "part-104": ("sram_64x256.sv", "sram_64x256", [(
        "    read_taken <= ce",
        "    read_taken <= 1'b1")]),

    # Not a mutant of the sign-off: the skew buffer's read holding
    # register loads on every cycle of the read clock, so it also takes
    # rdata one cycle after a read slot
    "skew-hold-always": ("soft_skew.sv", "soft_skew", [(
        "      if (read_slot) begin\n"
        "        hold_read[lane] <= ram_rdata[lane][95:0];\n"
        "      end\n",
        "      hold_read[lane] <= ram_rdata[lane][95:0];\n")]),

    # dace_part mutant 94: "rtl/joint_solve.sv:113: 'ig_valid & ig_sow'
    # inverted in 'ig_valid & ig_sow & (slot_next == 2'(slot))', in the
    # logic of u_joint_solve.slot_count"
    "part-94": ("joint_solve.sv", "joint_solve", [(
        "      if (ig_valid & ig_sow & (slot_next == 2'(slot))) begin\n"
        "        slot_count[slot]  <= 9'd2;\n"
        "        slot_refine[slot] <= ig_refine;\n"
        "        slot_half[slot]   <= ig_half;\n"
        "      end else if (slot_busy[slot]) begin\n"
        "        slot_count[slot] <= slot_count[slot] + 9'd1;\n"
        "      end\n",
        "      if (ig_valid & ig_sow & (slot_next == 2'(slot))) begin\n"
        "        slot_refine[slot] <= ig_refine;\n"
        "        slot_half[slot]   <= ig_half;\n"
        "      end\n"
        "      if (~(ig_valid & ig_sow) & (slot_next == 2'(slot))) begin\n"
        "        slot_count[slot]  <= 9'd2;\n"
        "      end else if (slot_busy[slot]) begin\n"
        "        slot_count[slot] <= slot_count[slot] + 9'd1;\n"
        "      end\n")]),

    # dace_top mutant 6, caught by the top's testbench: "rtl/part_ingress.sv:67:
    # u_part3.rst inverted as the condition of 'if (rst) begin', in the
    # logic of u_part3.u_part_ingress.ig_sop". ig_sop moves to a block of
    # its own with the condition inverted.
    "top-6": ("part_ingress.sv", "part_ingress", [
        ("      ig_sop    <= 1'b0;\n", "", 2),
        ("      ig_sop <= 1'b0;\n", ""),
        ("      ig_sop    <= 1'b1;\n", ""),
        ("  always_ff @(posedge clk) begin\n"
         "    ig_data <= port_data;\n",
         "  always_ff @(posedge clk) begin\n"
         "    if (!rst) begin\n"
         "      ig_sop <= 1'b0;\n"
         "    end else if (running) begin\n"
         "      ig_sop <= 1'b0;\n"
         "    end else if (start) begin\n"
         "      ig_sop <= 1'b1;\n"
         "    end else begin\n"
         "      ig_sop <= 1'b0;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    ig_data <= port_data;\n")]),

    # dace_top mutant 32, caught by the top's testbench: "rtl/joint_solve.sv:85:
    # bit 8 of a constant inverted in 'slot_count[slot] == BEAT0_COUNT', in
    # the logic of u_part6.u_joint_solve.slot_fire (Yosys's $eq, pin B, bit 8
    # of 9)". A slot fires at count 32 instead of 288.
    "top-32": ("joint_solve.sv", "joint_solve", [(
        "(slot_count[slot] == BEAT0_COUNT)",
        "(slot_count[slot] == (BEAT0_COUNT ^ 9'h100))")]),

    # dace_top mutant 93, caught by the top's testbench: "rtl/soft_skew.sv:63:
    # '~in_pass' inverted, in the logic of u_part5.u_soft_skew.start"
    "top-93": ("soft_skew.sv", "soft_skew", [(
        "  assign start = port_valid & port_sop & (port_pass != 2'd0) & ~in_pass;\n",
        "  assign start = port_valid & port_sop & (port_pass != 2'd0) & in_pass;\n")]),

    # dace_top mutant 98, caught by the top's testbench: "rtl/gram_inv.sv:130:
    # 'step == STEP_DONE - 7'd1' inverted, in the logic of
    # g_carrier[0].u_gram_inv.inv_valid"
    "top-98": ("gram_inv.sv", "gram_inv", [(
        "      inv_valid <= busy & (step == STEP_DONE - 7'd1);\n",
        "      inv_valid <= busy & !(step == STEP_DONE - 7'd1);\n")]),

    # dace_top mutant 101, caught by the top's testbench: "rtl/inv_bcast.sv:82:
    # bit 0 of a constant inverted in 'offset + 8'd1', in the logic of
    # u_inv_bcast.g_carrier[0].offset_next". Only carrier 0 changes.
    "top-101": ("inv_bcast.sv", "inv_bcast", [(
        "          offset_next  = offset + 8'd1;\n",
        "          offset_next  = offset + ((c == 0) ? 8'd0 : 8'd1);\n")]),

    # dace_top mutant 106, caught by the top's testbench:
    # "rtl/soft_skew.sv:214: u_part0.u_soft_skew.write_now stuck at 0"
    # (the wire, for every reader)
    "top-106": ("soft_skew.sv", "soft_skew", [(
        "  assign write_now   = (take & odd & ~read_slot) | pending;\n",
        "  assign write_now   = 1'b0;\n")]),

    # dace_part mutant 5: "rtl/est_bank.sv:400: bit 0 of 'tag_layer[2]'
    # stuck at 0, in the logic of u_est_bank.beat_mix (Yosys's $memrd_v2,
    # pin DATA, bit 0 of 2)". The read is that of data_term_i for value 0,
    # the only one the testbench saw differ (bits 15:0 of est_out_data).
    "part-5": ("est_bank.sv", "est_bank", [(
        "        data_term   = (comp == 0) ? data_term_i[tag_layer[2]] : data_term_q[tag_layer[2]];\n",
        "        data_term   = (comp == 0) ? data_term_i[(value == 0) ? {tag_layer[2][1], 1'b0} : tag_layer[2]]\n"
        "                                  : data_term_q[tag_layer[2]];\n")]),

    # dace_part mutant 10: "rtl/corr.sv:113: u_corr.first_pipe[4] inverted
    # in 'acc_q[layer] <= acc_q[layer] + 28'(term_q[0][layer]) +
    # 28'(term_q[1][layer])', in the logic of u_corr.acc_q". The netlist
    # changes layer 2 alone: it adds at a window start and holds after.
    "part-10": ("corr.sv", "corr", [(
        "        acc_q[layer] <= acc_q[layer] + 28'(term_q[0][layer]) + 28'(term_q[1][layer]);\n"
        "      end\n",
        "        if (layer != 2) begin\n"
        "          acc_q[layer] <= acc_q[layer] + 28'(term_q[0][layer]) + 28'(term_q[1][layer]);\n"
        "        end\n"
        "      end\n"
        "      if (layer == 2 && first_pipe[4]) begin\n"
        "        acc_q[layer] <= acc_q[layer] + 28'(term_q[0][layer]) + 28'(term_q[1][layer]);\n"
        "      end\n")]),

    # dace_part mutant 107: "rtl/joint_solve.sv:417: u_joint_solve.issue
    # inverted as the condition of 'if (issue) begin', in the logic of
    # u_joint_solve.base_q1". base_q1 moves to a block of its own.
    "part-107": ("joint_solve.sv", "joint_solve", [(
        "      if (issue_conj) begin\n"
        "        base_i1 <= work_i[issue_dest];\n"
        "        base_q1 <= work_q[issue_dest];\n"
        "      end else begin\n"
        "        base_i1 <= corr_i[issue_dest];\n"
        "        base_q1 <= corr_q[issue_dest];\n"
        "      end\n"
        "    end\n",
        "      if (issue_conj) begin\n"
        "        base_i1 <= work_i[issue_dest];\n"
        "      end else begin\n"
        "        base_i1 <= corr_i[issue_dest];\n"
        "      end\n"
        "    end\n"
        "    if (!issue) begin\n"
        "      if (issue_conj) begin\n"
        "        base_q1 <= work_q[issue_dest];\n"
        "      end else begin\n"
        "        base_q1 <= corr_q[issue_dest];\n"
        "      end\n"
        "    end\n")]),
}

# ---------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------


class Sby:
    """A SymbiYosys run of a harness over RTL copies and a mutated copy.

    mode bmc is taken as a proof only with free_start, where every
    register of the design starts free and the harness checks a property
    within the bound from that start.

    refute_depth makes a self-test of this step a bounded check of that
    depth from the start state, with refute_engine if given, for a step
    whose induction depth is too short to reach the counterexample. Only
    a counterexample counts.

    common names an edit made to both copies, the module as written and
    the mutated one, such as an abstraction of their data path. params
    sets parameters of the harness.

    refute_free makes a self-test of this step a bounded check from a
    free start, with the harness's parameter FREE set: the harness then
    assumes its invariants on the first cycle and shows them on the next
    ones, the induction step of the proof in the form of a check. Only a
    counterexample counts.
    """

    def __init__(self, name, harness, top, rtl, mutation, engine, mode="prove", depth=None,
                 multiclock=False, models=(), support=(), memory_map=False, free_start=False,
                 refute_depth=None, refute_engine=None, common=None, params=None, timeout=900,
                 refute_free=False):
        self.name = name
        self.harness = harness
        self.top = top
        self.rtl = list(rtl)
        self.mutation = mutation
        self.engine = engine
        self.mode = mode
        self.depth = depth
        self.multiclock = multiclock
        self.models = list(models)
        self.support = list(support)
        self.memory_map = memory_map
        self.free_start = free_start
        self.refute_depth = refute_depth
        self.refute_engine = refute_engine or engine
        self.refute_free = refute_free
        self.common = common
        self.params = dict(params or {})
        self.timeout = timeout


class YosysEquiv:
    """Yosys equiv_make / equiv_induct of a module against a mutated copy."""

    def __init__(self, name, top, rtl, mutation, models=(), timeout=900):
        self.name = name
        self.top = top
        self.rtl = list(rtl)
        self.mutation = mutation
        self.models = list(models)
        self.timeout = timeout


class Missing:
    """A step of the proof that is not written yet. It always fails."""

    def __init__(self, name, claim):
        self.name = name
        self.claim = claim
        self.mutation = None
        self.rtl = []


FRONT = ["dace_pkg.sv", "part_ingress.sv", "part_cfg.sv", "dmrs_descramble.sv", "occ_despread.sv"]
FIR = ["dace_pkg.sv", "clock_gate.sv", "est_fir.sv"]
ICG = ["ICGx1_ASAP7_75t_R.sv"]
SOLVE = ["clock_gate.sv", "joint_solve.sv"]

SKEW_READS = ["dace_pkg.sv", "part_ingress.sv", "clock_gate.sv", "sram_256x128.sv", "soft_skew.sv"]

# A lemma of top mutant 107 that partition mutants 14 and 15 take too
CORR_WINDOW = Sby("corr_window_agrees", "top107_corr.sv", "top107_corr",
                  ["dace_pkg.sv", "part_ingress.sv", "clock_gate.sv", "corr.sv"], None,
                  engine="smtbmc z3", depth=4, multiclock=True, models=ICG, common="corr-cut", refute_free=True)

PROOFS = {
    "part-8": [
        Sby("cfg_in_top", "part8_cfg.sv", "part8_cfg",
            ["dace_pkg.sv", "reset_sync.sv", "cfg_bus.sv", "part_cfg.sv"], "part-8",
            engine="abc pdr", multiclock=True),
    ],
    "part-102": [
        Sby("ls_stream", "part102_front.sv", "part102_front", FRONT, "part-102",
            engine="abc pdr"),
        YosysEquiv("fir_reads_ls_last_with_valid", "est_fir", FIR, "fir-masked", models=ICG),
    ],
    "part-14": [
        Sby("skew_rdata", "part14_skew.sv", "part14_skew", SKEW_READS, "part-14",
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, support=["skew_ram_free.sv"],
            refute_depth=24),
        CORR_WINDOW,
    ],
    "part-15": [
        Sby("skew_rdata", "part14_skew.sv", "part14_skew", SKEW_READS, "part-15",
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, support=["skew_ram_free.sv"],
            refute_depth=24),
        CORR_WINDOW,
    ],
    "part-108": [
        Sby("egress", "part108_egress.sv", "part108_egress",
            ["dace_pkg.sv", "part_egress.sv"], "part-108",
            engine="smtbmc yices", depth=3),
    ],
    "top-22": [
        Sby("bank1_beats", "top22_bank.sv", "top22_bank",
            ["dace_pkg.sv", "part_ingress.sv", "clock_gate.sv", "sram_64x256.sv", "est_bank.sv"], "top-22",
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, support=["bank_ram_free.sv"],
            refute_free=True),
    ],
    "top-91": [
        Sby("shared", "top91_shared.sv", "top91_shared", ["dace_pkg.sv"] + SOLVE, "top-91",
            engine="smtbmc yices", depth=2, multiclock=True, models=ICG),
    ] + [
        Sby(f"solve_{'fire' if cycle < 0 else f'{cycle:02d}'}_{'ran' if ran else 'idle'}", "top91_window.sv",
            "top91_window", ["dace_pkg.sv", "joint_solve.sv"], "top-91",
            engine="smtbmc yices", mode="bmc", depth=2, support=["clock_gate_open.sv"], free_start=True,
            common="solve-cut", params={"K": cycle, "D": 1, "RAN": ran})
        for cycle in range(-1, 38) for ran in (1, 0)
    ] + [
        Sby("schedule", "top91_schedule.sv", "top91_schedule",
            ["dace_pkg.sv", "part_ingress.sv", "clock_gate.sv", "joint_solve.sv", "sram_64x256.sv",
             "est_bank.sv"], None,
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, support=["fakeram_stub.sv"]),
    ],
    "top-107": [
        Sby("skew", "top107_skew.sv", "top107_skew",
            ["dace_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "soft_skew.sv"], "top-107",
            engine="smtbmc z3", depth=8, multiclock=True, models=ICG, support=["fakeram_stub.sv"]),
        Sby("same_data", "top107_data.sv", "top107_data",
            ["dace_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "soft_skew.sv"], "top-107",
            engine="smtbmc z3", depth=8, multiclock=True, models=ICG, support=["skew_ram_watch.sv"],
            refute_depth=24, refute_engine="smtbmc yices"),
        Sby("lead_reads_written", "top107_trail.sv", "top107_trail",
            ["dace_pkg.sv", "part_ingress.sv", "clock_gate.sv", "sram_256x128.sv", "soft_skew.sv"], "top-107",
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, support=["skew_ram_watch.sv"],
            refute_depth=16),
        CORR_WINDOW,
        Sby("solve_reads_own_window", "top107_corrtime.sv", "top107_corrtime",
            ["dace_pkg.sv", "part_ingress.sv", "clock_gate.sv", "corr.sv", "joint_solve.sv"], None,
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, refute_free=True),
    ] + [
        Sby(f"solve_corr_agrees_{name}", "top107_solve.sv", "top107_solve", ["dace_pkg.sv"] + SOLVE, None,
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, common="solve-cut",
            params={"READS": reads}, refute_free=True, refute_depth=8)
        for name, reads in (("running", 0), ("reads", 1))
    ] + [
        # The output register gates are held open, so that the step runs on
        # one clock: both copies take the same free word on every load
        Sby("bank_ignores_unset_layers", "top107_bank.sv", "top107_bank",
            ["dace_pkg.sv", "sram_64x256.sv", "est_bank.sv"], None,
            engine="smtbmc z3", depth=2, support=["bank_ram_shared.sv", "clock_gate_open.sv"], memory_map=True,
            refute_free=True),
        Sby("unran_solve_clears_ok", "top107_unran.sv", "top107_unran", ["dace_pkg.sv"] + SOLVE, None,
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, refute_free=True),
        Sby("soft_starts_agree", "top107_lockstep.sv", "top107_lockstep",
            ["dace_pkg.sv", "clock_gate.sv", "sram_256x128.sv", "soft_port.sv", "gram_acc.sv", "soft_skew.sv"],
            None, engine="smtbmc yices", depth=8, multiclock=True, models=ICG, support=["fakeram_stub.sv"]),
        # The induction takes yices about a minute without --unroll, and gave
        # no answer in 15 minutes with it
        Sby("bcast_needs_early_soft", "top107_topinv.sv", "top107_topinv",
            ["clock_gate.sv", "gram_acc.sv", "gram_inv.sv", "inv_bcast.sv"], None,
            engine="smtbmc --nounroll yices", depth=4, multiclock=True, models=ICG, refute_free=True),
        Sby("fire_takes_own_slot", "top107_cross.sv", "top107_cross",
            ["dace_pkg.sv", "grid_port.sv", "clock_gate.sv", "inv_bcast.sv", "part_ingress.sv", "joint_solve.sv"],
            None, engine="smtbmc yices", depth=2, multiclock=True, models=ICG, refute_depth=24),
        Sby("bcast_needs_inverse", "top107_bcast.sv", "top107_bcast",
            ["dace_pkg.sv", "clock_gate.sv", "inv_bcast.sv"], None,
            engine="smtbmc yices", depth=16, multiclock=True, models=ICG),
    ],
    "top-108": [
        Sby("reset_two_edges", "reset_two_edges.sv", "reset_two_edges",
            ["reset_sync.sv"], None, engine="abc pdr", multiclock=True),
        Sby("first_after_reset", "first_after_reset.sv", "first_after_reset", FRONT, None,
            engine="abc pdr"),
        Sby("fir", "top108_fir.sv", "top108_fir", FIR, "top-108",
            engine="smtbmc yices", depth=4, multiclock=True, models=ICG, memory_map=True),
    ],
}

# Each harness against a mutant that a testbench catches, or against a
# change that is not equivalent: (proof, mutation, the step expected to
# be refuted)
SELF_TESTS = [
    ("part-8", "release-part-76", "cfg_in_top"),
    ("part-102", "part-0", "ls_stream"),
    ("part-102", "part-22", "fir_reads_ls_last_with_valid"),
    ("part-14", "skew-hold-always", "skew_rdata"),
    ("part-14", "top-106", "skew_rdata"),
    ("part-15", "skew-hold-always", "skew_rdata"),
    ("part-108", "part-31", "egress"),
    ("top-22", "part-104", "bank1_beats"),
    ("top-91", "part-17", "solve_fire_ran"),
    ("top-91", "part-94", "shared"),
    ("top-91", "part-109", "schedule"),
    ("top-107", "part-1", "skew"),
    ("top-107", "release-part-15", "same_data"),
    ("top-107", "release-top-24", "bcast_needs_inverse"),
    ("top-107", "top-106", "lead_reads_written"),
    ("top-107", "part-10", "corr_window_agrees"),
    ("top-107", "part-10", "solve_reads_own_window"),
    ("top-107", "top-32", "solve_reads_own_window"),
    ("top-107", "part-107", "solve_corr_agrees_running"),
    ("top-107", "part-107", "solve_corr_agrees_reads"),
    ("top-107", "part-5", "bank_ignores_unset_layers"),
    ("top-107", "part-17", "unran_solve_clears_ok"),
    ("top-107", "top-93", "soft_starts_agree"),
    ("top-107", "top-98", "bcast_needs_early_soft"),
    ("top-107", "top-6", "fire_takes_own_slot"),
    ("top-107", "top-101", "fire_takes_own_slot"),
    ("top-108", "part-101", "fir"),
]


# ---------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------

ASSERTION = re.compile(r"\bassert\b[^;]*;")


def module_of(keys):
    return MUTATIONS[keys if isinstance(keys, str) else keys[0]][1]


def edited(keys):
    """The RTL file of the mutations' module with each mutation applied in turn."""
    keys = [keys] if isinstance(keys, str) else list(keys)
    path, module = MUTATIONS[keys[0]][:2]
    edits = [edit for key in keys for edit in MUTATIONS[key][2]]
    key = "+".join(keys)
    with open(os.path.join(RTL, path)) as f:
        text = f.read()
    for edit in edits:
        old, new = edit[0], edit[1]
        expected = edit[2] if len(edit) > 2 else 1
        count = text.count(old)
        if count != expected:
            raise SystemExit(f"mutation {key}: {path} holds {count} copies of {old!r}, not {expected}")
        text = text.replace(old, new)
    return path, module, text


def copy_rtl(name, dest, lemma_mutation=None):
    """Copy one RTL file without its assertions; a lemma's mutation is taken in place."""
    keys = [lemma_mutation] if isinstance(lemma_mutation, str) else list(lemma_mutation or [])
    keys = [key for key in keys if MUTATIONS[key][0] == name]
    if keys:
        text = edited(keys)[2]
    else:
        with open(os.path.join(RTL, name)) as f:
            text = f.read()
    # The sign-off reads the RTL without its assertions, and free inputs
    # would break some of them
    text = ASSERTION.sub("/* assertion removed */;", text)
    with open(os.path.join(dest, name), "w") as f:
        f.write(text)


def mutate(keys, dest):
    """Write NAME_mut.sv, a copy of the mutated module with _mut added."""
    path, module, text = edited(keys)
    key = keys if isinstance(keys, str) else "+".join(keys)
    text = ASSERTION.sub("/* assertion removed */;", text)
    text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mut", text, flags=re.M)
    if renamed != 1:
        raise SystemExit(f"mutation {key}: module {module} not found in {path}")
    out = f"{module}_mut.sv"
    with open(os.path.join(dest, out), "w") as f:
        f.write(text)
    return out


def run(cmd, cwd, log, timeout):
    start = time.time()
    with open(log, "w") as f:
        try:
            proc = subprocess.run(cmd, cwd=cwd, stdout=f, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=os.environ | {"TMPDIR": "/tmp"})
            status = proc.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def prepare(step, work, mutation, lemma_mutation):
    src = os.path.join(work, step.name)
    shutil.rmtree(src, ignore_errors=True)
    os.makedirs(src)
    files = []
    for name in step.models:
        shutil.copy(os.path.join(MODELS, name), src)
        files.append(name)
    for name in getattr(step, "support", []):
        shutil.copy(os.path.join(HARNESS, name), src)
        files.append(name)
    for name in step.rtl:
        copy_rtl(name, src, lemma_mutation)
        files.append(name)
    if mutation:
        files.append(mutate(mutation, src))
    return src, files


# Verdicts of a step
PROVED, REFUTED, ERROR = "PROVED", "REFUTED", "ERROR"


def sby_step(step, work, mutation, lemma_mutation, refuting=False):
    src, files = prepare(step, work, mutation, lemma_mutation)
    shutil.copy(os.path.join(HARNESS, step.harness), src)
    files.append(step.harness)

    bounded = refuting and (step.refute_depth or step.refute_free)
    mode, depth = ("bmc", step.refute_depth or step.depth) if bounded else (step.mode, step.depth)
    free_start = step.free_start or (bounded and step.refute_free)
    harness_params = dict(step.params, **({"FREE": 1} if bounded and step.refute_free else {}))
    options = [f"mode {mode}"]
    if step.multiclock:
        options.append("multiclock on")
    if depth:
        options.append(f"depth {depth}")
    params = "".join(f" -G {name}={value}" for name, value in harness_params.items())
    script = ["plugin -i slang",
              f"read_slang --top {step.top}{params} " + " ".join(files),
              f"prep -top {step.top}"]
    if step.memory_map:
        script.append("memory_map")
    if not free_start:
        script.append("setundef -zero -init")
    config = ("[options]\n" + "\n".join(options) + "\n\n"
              "[engines]\n" + (step.refute_engine if bounded else step.engine) + "\n\n"
              "[script]\n" + "\n".join(script) + "\n\n"
              "[files]\n" + "\n".join(files) + "\n")
    with open(os.path.join(src, "proof.sby"), "w") as f:
        f.write(config)
    log = os.path.join(src, "sby.log")
    status, seconds = run(["sby", "-f", "proof.sby"], src, log, step.timeout)
    with open(log) as f:
        text = f.read()
    if status == 0 and "DONE (PASS" in text and not bounded and (step.mode == "prove" or step.free_start):
        verdict = PROVED
    elif status != "timeout" and "DONE (FAIL" in text and re.search(r"Assert failed|BMC failed|returned FAIL", text, re.I):
        verdict = REFUTED
    else:
        verdict = ERROR
    summary = [line.split("] ", 1)[-1] for line in text.splitlines()
               if "summary:" in line or "DONE" in line or "Assert failed" in line]
    if status == "timeout":
        summary.append(f"timed out after {step.timeout} s")
    return verdict, seconds, log, summary[-4:]


def equiv_step(step, work, mutation, lemma_mutation):
    src, files = prepare(step, work, mutation, lemma_mutation)
    gold, gate = step.top, step.top + "_mut"
    script = "\n".join([
        "plugin -i slang",
        f"read_slang --top {gold} --top {gate} " + " ".join(files),
        "proc",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "async2sync",
        f"equiv_make {gold} {gate} equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status -assert",
    ]) + "\n"
    with open(os.path.join(src, "equiv.ys"), "w") as f:
        f.write(script)
    log = os.path.join(src, "yosys.log")
    status, seconds = run(["yosys", "-s", "equiv.ys"], src, log, step.timeout)
    with open(log) as f:
        text = f.read()
    # equiv_induct gives no counterexample: cells that stay unproven after
    # the induction refute the step only for the self-test
    if status == 0 and "Equivalence successfully proven!" in text:
        verdict = PROVED
    elif status != "timeout" and re.search(r"Found \d+ unproven \$equiv cells", text):
        verdict = REFUTED
    else:
        verdict = ERROR
    summary = [line.strip() for line in text.splitlines()
               if "$equiv cells" in line or "proven" in line][-2:]
    return verdict, seconds, log, summary


def run_proof(proof, work_root, mutation=None, quiet=False, only=None):
    """[(step, verdict, seconds)] up to the first step that does not prove, or of step only."""
    tag = proof + (f".with.{mutation}" if mutation else "")
    work = os.path.join(os.path.abspath(work_root), tag)
    os.makedirs(work, exist_ok=True)
    results = []
    for step in PROOFS[proof]:
        if only and step.name != only:
            continue
        own, lemma = step.mutation, None
        # The self-test's mutant goes on top of the proof's own, so that the
        # harness's relations between the copies still name real registers
        if mutation and own and module_of(own) == module_of(mutation):
            own = [own, mutation]
        elif mutation and not own and any(MUTATIONS[mutation][0] == name for name in step.rtl):
            lemma = mutation
        if isinstance(step, Missing):
            verdict, seconds, log, summary = ERROR, 0.0, None, [f"not written: {step.claim}"]
        elif isinstance(step, Sby):
            refuting = isinstance(own, list) or lemma is not None
            if step.common and own:
                own = ([own] if isinstance(own, str) else own) + [step.common]
            if step.common:
                lemma = [key for key in (lemma, step.common) if key]
            verdict, seconds, log, summary = sby_step(step, work, own, lemma, refuting)
        else:
            verdict, seconds, log, summary = equiv_step(step, work, own, lemma)
        log = log and os.path.relpath(log, ROOT)
        results.append((step.name, verdict, seconds, log, summary))
        if not quiet:
            print(f"{tag} {step.name}: {verdict} in {seconds:.0f} s ({log or 'no log'})")
            for line in summary:
                print("    " + line)
            sys.stdout.flush()
        if verdict != PROVED:
            break
    return results


def run_all(work_root):
    """Every proof, then every self-test. True when all proofs pass and all self-tests fail."""
    record, good = {"proofs": {}, "self_tests": []}, True
    for proof in PROOFS:
        start = time.time()
        results = run_proof(proof, work_root)
        passed = len(results) == len(PROOFS[proof]) and all(r[1] == PROVED for r in results)
        good &= passed
        seconds = time.time() - start
        print(f"{proof}: {'EQUIVALENT' if passed else 'NOT PROVED'} ({seconds:.0f} s)\n")
        record["proofs"][proof] = {"passed": passed, "seconds": round(seconds, 1),
                                   "steps": [{"step": r[0], "verdict": r[1], "seconds": round(r[2], 1),
                                              "log": r[3], "summary": r[4]} for r in results]}
    for proof, mutation, expected in SELF_TESTS:
        start = time.time()
        results = run_proof(proof, work_root, mutation, only=expected)
        last = results[-1]
        failed = last[1] == REFUTED and last[0] == expected
        good &= failed
        seconds = time.time() - start
        print(f"{proof} with {mutation}: {'refuted, as expected' if failed else 'NOT REFUTED as expected'} "
              f"({seconds:.0f} s)\n")
        record["self_tests"].append({"proof": proof, "mutation": mutation, "step": last[0], "verdict": last[1],
                                     "as_expected": failed, "seconds": round(seconds, 1), "summary": last[4]})
    with open(os.path.join(os.path.abspath(work_root), "summary.json"), "w") as f:
        json.dump(record, f, indent=1)
    proofs_passed = sum(entry["passed"] for entry in record["proofs"].values())
    tests_failed = sum(entry["as_expected"] for entry in record["self_tests"])
    print(f"proofs: {proofs_passed} passed, {len(PROOFS) - proofs_passed} failed")
    print(f"self-tests: {tests_failed} refuted as expected, {len(SELF_TESTS) - tests_failed} not")
    return good


def main():
    parser = argparse.ArgumentParser(description="equivalence proofs of surviving mutants")
    parser.add_argument("proof", nargs="?")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    parser.add_argument("--mutation", help="run the steps with this mutation instead")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--step", help="run this step of the proof alone")
    parser.add_argument("--all", action="store_true", help="every proof and every self-test")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.all:
        return 0 if run_all(args.work) else 1
    if args.list or not args.proof:
        for name, steps in PROOFS.items():
            print(name, " ".join(s.name for s in steps))
        return 0
    if args.proof not in PROOFS:
        raise SystemExit(f"no proof {args.proof}; --list names them")
    if args.mutation and args.mutation not in MUTATIONS:
        raise SystemExit(f"no mutation {args.mutation}")
    if args.step and args.step not in [step.name for step in PROOFS[args.proof]]:
        raise SystemExit(f"no step {args.step} in {args.proof}")

    results = run_proof(args.proof, args.work, args.mutation, only=args.step)
    tag = args.proof + (f".with.{args.mutation}" if args.mutation else "")
    wanted = 1 if args.step else len(PROOFS[args.proof])
    proved = len(results) == wanted and all(r[1] == PROVED for r in results)
    if args.expect == "pass":
        print(f"{tag}: {'EQUIVALENT' if proved else 'NOT PROVED'}")
        return 0 if proved else 1
    refuted = results[-1][1] == REFUTED
    print(f"{tag}: {'refuted, as expected' if refuted else 'NOT REFUTED, where a failure was expected'}")
    return 0 if refuted else 1


if __name__ == "__main__":
    sys.exit(main())

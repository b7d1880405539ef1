// ============================================================================
// tap_buffer_miter.sv
// CMAC against its write-back buffer mutant
// ============================================================================

module tap_buffer_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [129:0] ld_diag,
  input  logic [231:0] ld_e,
  input  logic [173:0] ld_f,
  input  logic [191:0] ld_c,
  input  logic [63:0]  ld_w0,
  input  logic [3:0]   ld_passes,
  input  logic [11:0]  ld_meta,
  input  logic         res_take,

  output logic [2:0]   same,
  output logic [2:0]   kept
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------
  logic [1:0]   busy;
  logic [1:0]   last_issue;
  logic [1:0]   res_pending;
  logic [1:0]   res_ready;
  logic [319:0] res_taps [2];
  logic [11:0]  res_meta [2];

  cmac u_rtl (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .ld_diag     (ld_diag),
    .ld_e        (ld_e),
    .ld_f        (ld_f),
    .ld_c        (ld_c),
    .ld_w0       (ld_w0),
    .ld_passes   (ld_passes),
    .ld_meta     (ld_meta),
    .busy        (busy[0]),
    .last_issue  (last_issue[0]),
    .res_pending (res_pending[0]),
    .res_ready   (res_ready[0]),
    .res_take    (res_take),
    .res_taps    (res_taps[0]),
    .res_meta    (res_meta[0])
  );

  cmac_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (load),
    .ld_diag     (ld_diag),
    .ld_e        (ld_e),
    .ld_f        (ld_f),
    .ld_c        (ld_c),
    .ld_w0       (ld_w0),
    .ld_passes   (ld_passes),
    .ld_meta     (ld_meta),
    .busy        (busy[1]),
    .last_issue  (last_issue[1]),
    .res_pending (res_pending[1]),
    .res_ready   (res_ready[1]),
    .res_take    (res_take),
    .res_taps    (res_taps[1]),
    .res_meta    (res_meta[1])
  );

  // --------------------------------------------------------------------------
  // Outputs compared
  // --------------------------------------------------------------------------
  always_comb begin
    same[0] = busy[0] == busy[1] && last_issue[0] == last_issue[1]
           && res_pending[0] == res_pending[1] && res_ready[0] == res_ready[1];
    same[1] = res_meta[0] == res_meta[1];
    same[2] = res_taps[0] == res_taps[1];
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // With one pass a unit stays in pass 0, reads its operands and w0 only,
  // and every product in flight is bound for buffer 0. The copies then hold
  // the same registers, except buffer 1, which neither copy writes nor reads.
  always_comb begin
    // copies alike
    kept[0] = u_mutant.w0_q == u_rtl.w0_q && u_mutant.passes_q == u_rtl.passes_q
           && u_mutant.meta_q == u_rtl.meta_q && u_mutant.busy == u_rtl.busy
           && u_mutant.issue_q == u_rtl.issue_q && u_mutant.pass_q == u_rtl.pass_q
           && u_mutant.op_a_q == u_rtl.op_a_q && u_mutant.op_b_q == u_rtl.op_b_q
           && u_mutant.op_ab_q == u_rtl.op_ab_q && u_mutant.op_c_q == u_rtl.op_c_q
           && u_mutant.op_dmc_q == u_rtl.op_dmc_q && u_mutant.op_cpd_q == u_rtl.op_cpd_q
           && u_mutant.op_valid_q == u_rtl.op_valid_q && u_mutant.op_first_q == u_rtl.op_first_q
           && u_mutant.op_last_q == u_rtl.op_last_q && u_mutant.op_row_q == u_rtl.op_row_q
           && u_mutant.op_buf_q == u_rtl.op_buf_q
           && u_mutant.k1_q == u_rtl.k1_q && u_mutant.k2_q == u_rtl.k2_q && u_mutant.k3_q == u_rtl.k3_q
           && u_mutant.pr_valid_q == u_rtl.pr_valid_q && u_mutant.pr_first_q == u_rtl.pr_first_q
           && u_mutant.pr_last_q == u_rtl.pr_last_q && u_mutant.pr_row_q == u_rtl.pr_row_q
           && u_mutant.pr_buf_q == u_rtl.pr_buf_q
           && u_mutant.acc_re_q == u_rtl.acc_re_q && u_mutant.acc_im_q == u_rtl.acc_im_q
           && u_mutant.acc_last_q == u_rtl.acc_last_q && u_mutant.acc_row_q == u_rtl.acc_row_q
           && u_mutant.acc_buf_q == u_rtl.acc_buf_q
           && u_mutant.res_pending == u_rtl.res_pending && u_mutant.res_wait_q == u_rtl.res_wait_q
           && u_mutant.res_meta == u_rtl.res_meta;
    for (int i = 0; i < 10; i++)
      kept[0] &= u_mutant.diag_q[i] == u_rtl.diag_q[i] && u_mutant.taps_q[0][i] == u_rtl.taps_q[0][i];
    for (int i = 0; i < 8; i++)
      kept[0] &= u_mutant.e_re_q[i] == u_rtl.e_re_q[i] && u_mutant.e_im_q[i] == u_rtl.e_im_q[i]
              && u_mutant.e_st_q[i] == u_rtl.e_st_q[i];
    for (int i = 0; i < 6; i++)
      kept[0] &= u_mutant.f_re_q[i] == u_rtl.f_re_q[i] && u_mutant.f_im_q[i] == u_rtl.f_im_q[i]
              && u_mutant.f_st_q[i] == u_rtl.f_st_q[i] && u_mutant.c_q[i] == u_rtl.c_q[i];

    // pass 0 only, and one pass while busy
    kept[1] = u_rtl.pass_q == 4'd0 && u_rtl.passes_q <= 4'd1 && (!u_rtl.busy || u_rtl.passes_q == 4'd1);

    // products in flight bound for buffer 0
    kept[2] = (!u_rtl.op_valid_q || !u_rtl.op_buf_q) && (!u_rtl.pr_valid_q || !u_rtl.pr_buf_q)
           && (!u_rtl.acc_last_q || !u_rtl.acc_buf_q);
  end

endmodule

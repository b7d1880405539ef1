// ============================================================================
// chip.v
// Two-level wrapper of the block for hand-off SDC checks
// ============================================================================

module chip (
    input         clk_core,
    input         rst_n,
    input         lnk_rx_rst_n,
    input         test_mode,
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out,
    input  [31:0] car_in_data,
    input         car_in_valid,
    output        car_in_ready,
    output [31:0] car_out_data,
    output [7:0]  car_out_rel,
    output        car_out_hdr,
    output        car_out_valid,
    input         car_out_ready,
    input         lnk_rx_clk,
    input  [7:0]  lnk_rx_d,
    input         lnk_rx_frame,
    output        lnk_tx_clk,
    output [7:0]  lnk_tx_d,
    output        lnk_tx_frame
);

    chip_core u_core (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .lnk_rx_rst_n  (lnk_rx_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .car_in_data   (car_in_data),
        .car_in_valid  (car_in_valid),
        .car_in_ready  (car_in_ready),
        .car_out_data  (car_out_data),
        .car_out_rel   (car_out_rel),
        .car_out_hdr   (car_out_hdr),
        .car_out_valid (car_out_valid),
        .car_out_ready (car_out_ready),
        .lnk_rx_clk    (lnk_rx_clk),
        .lnk_rx_d      (lnk_rx_d),
        .lnk_rx_frame  (lnk_rx_frame),
        .lnk_tx_clk    (lnk_tx_clk),
        .lnk_tx_d      (lnk_tx_d),
        .lnk_tx_frame  (lnk_tx_frame)
    );

endmodule

module chip_core (
    input         clk_core,
    input         rst_n,
    input         lnk_rx_rst_n,
    input         test_mode,
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out,
    input  [31:0] car_in_data,
    input         car_in_valid,
    output        car_in_ready,
    output [31:0] car_out_data,
    output [7:0]  car_out_rel,
    output        car_out_hdr,
    output        car_out_valid,
    input         car_out_ready,
    input         lnk_rx_clk,
    input  [7:0]  lnk_rx_d,
    input         lnk_rx_frame,
    output        lnk_tx_clk,
    output [7:0]  lnk_tx_d,
    output        lnk_tx_frame
);

    icic u_blk (
        .clk_core      (clk_core),
        .rst_n         (rst_n),
        .lnk_rx_rst_n  (lnk_rx_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .car_in_data   (car_in_data),
        .car_in_valid  (car_in_valid),
        .car_in_ready  (car_in_ready),
        .car_out_data  (car_out_data),
        .car_out_rel   (car_out_rel),
        .car_out_hdr   (car_out_hdr),
        .car_out_valid (car_out_valid),
        .car_out_ready (car_out_ready),
        .lnk_rx_clk    (lnk_rx_clk),
        .lnk_rx_d      (lnk_rx_d),
        .lnk_rx_frame  (lnk_rx_frame),
        .lnk_tx_clk    (lnk_tx_clk),
        .lnk_tx_d      (lnk_tx_d),
        .lnk_tx_frame  (lnk_tx_frame)
    );

endmodule

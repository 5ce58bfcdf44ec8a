// Flit packer and unpacker of one coherent-link controller.
module fpk
  import fpk_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         lclk,
  input  logic         rclk,
  input  logic         scan_clk,
  input  logic         lrst_n,
  input  logic         rrst_n,
  input  logic         arst_n,

  // PHY TRANSMIT
  output logic         phy_tx_valid,
  input  logic         phy_tx_ready,
  output logic         phy_tx_first,
  output logic [511:0] phy_tx_data,

  // PHY RECEIVE
  input  logic         phy_rx_valid,
  input  logic         phy_rx_first,
  input  logic [511:0] phy_rx_data,

  // FABRIC TRANSMIT
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [1:0]   fab_tx_class,
  input  logic [127:0] fab_tx_header,
  input  logic         fab_tx_has_data,
  input  logic [511:0] fab_tx_data,
  output logic [3:0]   fab_tx_credit,

  // FABRIC RECEIVE
  output logic         fab_rx_valid,
  input  logic         fab_rx_ready,
  output logic [1:0]   fab_rx_class,
  output logic [127:0] fab_rx_header,
  output logic         fab_rx_has_data,
  output logic [511:0] fab_rx_data,
  input  logic [3:0]   fab_rx_credit,
  output logic         fab_link_up,

  // AXI4-LITE
  output logic         aclk_out,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // TEST
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode,
  input  logic [1:0]   test_lclk_pulses,
  input  logic [1:0]   test_rclk_pulses
);

  localparam int FREE_BITS = $clog2(WINDOW + 1);

  // CLOCKS AND RESETS
  logic lclk_free;
  logic lclk_tx;
  logic lclk_replay;
  logic lclk_rx;
  logic rclk_free;
  logic rclk_front;
  logic aclk;
  logic aclk_phase;
  logic lclk_reset;
  logic rclk_reset;
  logic aclk_reset;
  logic tx_clock_enable;
  logic replay_clock_enable;
  logic rx_clock_enable;
  logic front_clock_enable;

  clock_reset u_clock_reset (
    .lclk                (lclk),
    .rclk                (rclk),
    .scan_clk            (scan_clk),
    .lrst_n              (lrst_n),
    .rrst_n              (rrst_n),
    .arst_n              (arst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .test_lclk_pulses    (test_lclk_pulses),
    .test_rclk_pulses    (test_rclk_pulses),
    .tx_clock_enable     (tx_clock_enable),
    .replay_clock_enable (replay_clock_enable),
    .rx_clock_enable     (rx_clock_enable),
    .front_clock_enable  (front_clock_enable),
    .lclk_free           (lclk_free),
    .lclk_tx             (lclk_tx),
    .lclk_replay         (lclk_replay),
    .lclk_rx             (lclk_rx),
    .rclk_free           (rclk_free),
    .rclk_front          (rclk_front),
    .aclk                (aclk),
    .aclk_out            (aclk_out),
    .aclk_phase          (aclk_phase),
    .lclk_reset          (lclk_reset),
    .rclk_reset          (rclk_reset),
    .aclk_reset          (aclk_reset),
    .fab_link_up         (fab_link_up)
  );

  // TRANSMIT INGRESS
  logic                 link_active;
  logic [FREE_BITS-1:0] window_free;
  logic                 window_write;
  logic                 credit_add_valid;
  logic [3:0][11:0]     credit_add;
  logic                 credit_idle;

  tx_ingress #(.WINDOW(WINDOW)) u_tx_ingress (
    .clock            (lclk_tx),
    .reset            (lclk_reset),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_ready     (fab_tx_ready),
    .fab_tx_credit    (fab_tx_credit),
    .link_active      (link_active),
    .window_free      (window_free),
    .window_write     (window_write),
    .credit_add_valid (credit_add_valid),
    .credit_add       (credit_add),
    .credit_idle      (credit_idle)
  );

  // PACKER
  logic [127:0] lc_slot;
  logic         lc_owed;
  logic         packer_lc_sent;
  logic         payload_allowed;
  logic         beat_ready;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic         beat_control;
  logic [511:0] beat_data;
  logic         packer_idle;

  tx_packer #(.WINDOW(WINDOW)) u_tx_packer (
    .clock           (lclk_tx),
    .reset           (lclk_reset),
    .window_write    (window_write),
    .fab_tx_class    (fab_tx_class),
    .fab_tx_header   (fab_tx_header),
    .fab_tx_has_data (fab_tx_has_data),
    .fab_tx_data     (fab_tx_data),
    .window_free     (window_free),
    .idle            (packer_idle),
    .lc_slot         (lc_slot),
    .lc_owed         (lc_owed),
    .lc_sent         (packer_lc_sent),
    .payload_allowed (payload_allowed),
    .beat_ready      (beat_ready),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_control    (beat_control),
    .beat_data       (beat_data)
  );

  // REPLAY
  logic         ack_valid;
  logic [7:0]   ack_seq;
  logic         ack_nak;
  logic         replay_lc_sent;
  logic [15:0]  replay_timeout;
  logic         out_valid;
  logic [1:0]   out_index;
  logic [511:0] out_data;
  logic         out_ready;
  logic         replay_idle;
  logic         replay_active;
  logic [6:0]   unacked;
  logic         nak_taken;
  logic         replay_started;
  logic         timeout_event;

  tx_replay u_tx_replay (
    .clock           (lclk_replay),
    .reset           (lclk_reset),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_control    (beat_control),
    .beat_data       (beat_data),
    .beat_ready      (beat_ready),
    .payload_allowed (payload_allowed),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .lc_slot         (lc_slot),
    .lc_owed         (lc_owed),
    .lc_sent         (replay_lc_sent),
    .replay_timeout  (replay_timeout),
    .out_valid       (out_valid),
    .out_index       (out_index),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .idle            (replay_idle),
    .replay_active   (replay_active),
    .unacked         (unacked),
    .nak_taken       (nak_taken),
    .replay_started  (replay_started),
    .timeout_event   (timeout_event)
  );

  // PHY TRANSMIT STAGE
  logic phy_out_idle;

  tx_phy_out u_tx_phy_out (
    .clock        (lclk_tx),
    .reset        (lclk_reset),
    .in_valid     (out_valid),
    .in_index     (out_index),
    .in_data      (out_data),
    .in_ready     (out_ready),
    .phy_tx_valid (phy_tx_valid),
    .phy_tx_ready (phy_tx_ready),
    .phy_tx_first (phy_tx_first),
    .phy_tx_data  (phy_tx_data),
    .idle         (phy_out_idle)
  );

  // RECEIVE FRONT END
  logic         standby;
  logic         ebuf_write;
  logic [1:0]   ebuf_write_beat;
  logic [511:0] ebuf_write_data;
  logic         ebuf_commit;
  logic         ebuf_full;
  logic         status_toggle;
  rx_status_t   status;
  logic         status_ack_toggle;

  rx_front u_rx_front (
    .clock_free         (rclk_free),
    .clock              (rclk_front),
    .reset              (rclk_reset),
    .phy_rx_valid       (phy_rx_valid),
    .phy_rx_first       (phy_rx_first),
    .phy_rx_data        (phy_rx_data),
    .standby            (standby),
    .front_clock_enable (front_clock_enable),
    .ebuf_write         (ebuf_write),
    .ebuf_write_beat    (ebuf_write_beat),
    .ebuf_write_data    (ebuf_write_data),
    .ebuf_commit        (ebuf_commit),
    .ebuf_full          (ebuf_full),
    .status_toggle      (status_toggle),
    .status             (status),
    .status_ack_toggle  (status_ack_toggle)
  );

  // ELASTIC BUFFER
  logic         ebuf_read;
  logic [1:0]   ebuf_read_beat;
  logic [511:0] ebuf_read_data;
  logic         ebuf_release;
  logic         ebuf_not_empty;

  rx_ebuf u_rx_ebuf (
    .write_clock     (rclk_front),
    .write_reset     (rclk_reset),
    .write           (ebuf_write),
    .write_beat      (ebuf_write_beat),
    .write_data      (ebuf_write_data),
    .commit          (ebuf_commit),
    .full            (ebuf_full),
    .read_clock      (lclk_rx),
    .read_clock_free (lclk_free),
    .read_reset      (lclk_reset),
    .read            (ebuf_read),
    .read_beat       (ebuf_read_beat),
    .read_data       (ebuf_read_data),
    .release_slot    (ebuf_release),
    .not_empty       (ebuf_not_empty)
  );

  // UNPACKER
  logic unpack_idle;

  rx_unpack u_rx_unpack (
    .clock           (lclk_rx),
    .reset           (lclk_reset),
    .ebuf_not_empty  (ebuf_not_empty),
    .ebuf_read       (ebuf_read),
    .ebuf_read_beat  (ebuf_read_beat),
    .ebuf_read_data  (ebuf_read_data),
    .ebuf_release    (ebuf_release),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_class    (fab_rx_class),
    .fab_rx_header   (fab_rx_header),
    .fab_rx_has_data (fab_rx_has_data),
    .fab_rx_data     (fab_rx_data),
    .idle            (unpack_idle)
  );

  // LINK CONTROL
  logic                    standby_enable;
  logic [15:0]             standby_idle_cycles;
  logic [15:0]             lc_refresh_cycles;
  logic [EVENTS-1:0][3:0]  counter_add;

  link_ctl u_link_ctl (
    .clock               (lclk_free),
    .reset               (lclk_reset),
    .status_toggle       (status_toggle),
    .status              (status),
    .status_ack_toggle   (status_ack_toggle),
    .fab_rx_credit       (fab_rx_credit),
    .credit_add_valid    (credit_add_valid),
    .credit_add          (credit_add),
    .credit_idle         (credit_idle),
    .lc_slot             (lc_slot),
    .lc_owed             (lc_owed),
    .lc_sent             (packer_lc_sent | replay_lc_sent),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .ack_nak             (ack_nak),
    .nak_taken           (nak_taken),
    .replay_started      (replay_started),
    .timeout_event       (timeout_event),
    .tx_idle             (packer_idle & phy_out_idle),
    .replay_idle         (replay_idle),
    .rx_idle             (unpack_idle & ~ebuf_not_empty),
    .rx_waiting          (ebuf_not_empty),
    .fab_tx_valid        (fab_tx_valid),
    .link_active         (link_active),
    .standby             (standby),
    .tx_clock_enable     (tx_clock_enable),
    .replay_clock_enable (replay_clock_enable),
    .rx_clock_enable     (rx_clock_enable),
    .standby_enable      (standby_enable),
    .standby_idle_cycles (standby_idle_cycles),
    .lc_refresh_cycles   (lc_refresh_cycles),
    .aclk_phase          (aclk_phase),
    .counter_add         (counter_add)
  );

  // REGISTERS
  csr_axi u_csr_axi (
    .clock               (aclk),
    .reset               (aclk_reset),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .standby_enable      (standby_enable),
    .standby_idle_cycles (standby_idle_cycles),
    .replay_timeout      (replay_timeout),
    .lc_refresh_cycles   (lc_refresh_cycles),
    .link_up             (fab_link_up),
    .standby             (standby),
    .replay_active       (replay_active),
    .unacked             (unacked),
    .counter_add         (counter_add)
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement. Until then each gate's chain input is tied low, so the
  // outputs stay low in functional mode and the stitching script only moves pin B.
  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    AND2x2_ASAP7_75t_R u_scan_out_gate (
      .A (scan_en),
      .B (1'b0),
      .Y (scan_out[chain])
    );
  end

endmodule

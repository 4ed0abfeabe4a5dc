// Sample-link shell

module link_shell #(
  parameter int RELEASE_OFFSET = 30,
  parameter int ALIGN_LATENCY  = 12
) (
  input  logic             rx0_eclk,
  input  logic             rx0_sclk,
  input  logic             rx0_rst,
  input  logic             rx0_lock,
  input  logic [7:0]       rx0_lane,
  input  logic             rx1_eclk,
  input  logic             rx1_sclk,
  input  logic             rx1_rst,
  input  logic             rx1_lock,
  input  logic [7:0]       rx1_lane,

  input  logic             tx_eclk,
  input  logic             dp_clk,
  input  logic             dp_rst,
  input  logic             sysref,
  output logic [7:0]       tx_lane,
  output logic             tx_clk,
  output logic             sync_req,

  output logic [3:0]       rx_valid,
  output logic             rx_valid_next,
  output logic [3:0]       rx_stale,
  output logic [3:0][13:0] rx_i,
  output logic [3:0][13:0] rx_q,
  input  logic [1:0]       tx_valid,
  input  logic [1:0]       tx_stale,
  input  logic [1:0][13:0] tx_i,
  input  logic [1:0][13:0] tx_q,
  output logic [8:0]       local_word,
  output logic             local_phase,
  output logic [15:0]      local_mf,

  input  logic             sync_force,
  input  logic [1:0]       link_enable,
  input  logic             sysref_arm,
  input  logic             status_clear,
  output logic [1:0]       link_trained,
  output logic [1:0]       link_up,
  output logic [1:0]       link_clock_ok,
  output logic [1:0]       link_lock,
  output logic [1:0]       link_drop_crc,
  output logic [1:0]       link_drop_marker,
  output logic [1:0]       link_drop_clock,
  output logic [1:0]       sync_backoff,
  output logic [3:0]       group_valid,
  output logic [3:0][7:0]  group_margin,
  output logic [3:0][15:0] group_crc_errors,
  output logic             sysref_armed,
  output logic             sysref_loaded,
  output logic             sysref_alarm,
  output logic [7:0]       sysref_move_count,
  output logic [7:0][6:0]  rx0_tap,
  output logic [7:0][6:0]  rx1_tap,
  output logic [7:0]       rx0_failures,
  output logic [7:0]       rx1_failures
);

  logic [1:0]        rx_eclk;
  logic [1:0]        rx_sclk;
  logic [1:0]        rx_rst;
  logic [1:0]        rx_lock;
  logic [1:0][7:0]   rx_lane;
  logic [1:0][7:0][6:0] rx_tap;
  logic [1:0][7:0]   rx_failures;

  logic [1:0]        wr_en;
  logic [1:0][8:0]   wr_addr;
  logic [3:0][33:0]  wr_data;
  logic [1:0]        rx_trained;
  logic [1:0]        rx_up;
  logic [1:0]        rx_drop_crc;
  logic [1:0]        rx_drop_marker;
  logic [1:0]        rx_heartbeat;
  logic [1:0]        link_ok;

  logic [9:0]        local_cycle;
  logic              local_loaded;
  logic              local_jump;
  logic              sync_request;

  assign rx_eclk = {rx1_eclk, rx0_eclk};
  assign rx_sclk = {rx1_sclk, rx0_sclk};
  assign rx_rst  = {rx1_rst, rx0_rst};
  assign rx_lock = {rx1_lock, rx0_lock};
  assign rx_lane = {rx1_lane, rx0_lane};
  assign rx0_tap = rx_tap[0];
  assign rx1_tap = rx_tap[1];
  assign rx0_failures = rx_failures[0];
  assign rx1_failures = rx_failures[1];

  // receive links
  for (genvar link = 0; link < 2; link++) begin : g_link
    link_rx u_rx (
      .eclk              (rx_eclk[link]),
      .sclk              (rx_sclk[link]),
      .rst               (rx_rst[link]),
      .lane_pad          (rx_lane[link]),
      .sync_active_async (sync_request),
      .wr_en             (wr_en[link]),
      .wr_addr           (wr_addr[link]),
      .wr_data_a         (wr_data[2*link]),
      .wr_data_b         (wr_data[2*link+1]),
      .trained           (rx_trained[link]),
      .up                (rx_up[link]),
      .drop_crc          (rx_drop_crc[link]),
      .drop_marker       (rx_drop_marker[link]),
      .heartbeat         (rx_heartbeat[link]),
      .tap               (rx_tap[link]),
      .train_failures    (rx_failures[link])
    );

    link_monitor u_monitor (
      .dp_clk         (dp_clk),
      .dp_rst         (dp_rst),
      .status_clear   (status_clear),
      .rx_trained     (rx_trained[link]),
      .rx_up          (rx_up[link]),
      .rx_drop_crc    (rx_drop_crc[link]),
      .rx_drop_marker (rx_drop_marker[link]),
      .rx_heartbeat   (rx_heartbeat[link]),
      .rx_lock        (rx_lock[link]),
      .trained        (link_trained[link]),
      .up             (link_up[link]),
      .clock_ok       (link_clock_ok[link]),
      .lock           (link_lock[link]),
      .link_ok        (link_ok[link]),
      .drop_crc       (link_drop_crc[link]),
      .drop_marker    (link_drop_marker[link]),
      .drop_clock     (link_drop_clock[link])
    );
  end

  logic [3:0] group_valid_next;

  // elastic buffers, reference groups read earlier by the aligner latency
  for (genvar group = 0; group < 4; group++) begin : g_group
    link_elastic #(
      .READ_OFFSET (group % 2 == 0 ? RELEASE_OFFSET - ALIGN_LATENCY : RELEASE_OFFSET)
    ) u_elastic (
      .wr_clk       (rx_sclk[group / 2]),
      .wr_en        (wr_en[group / 2]),
      .wr_addr      (wr_addr[group / 2]),
      .wr_data      (wr_data[group]),
      .dp_clk       (dp_clk),
      .dp_rst       (dp_rst),
      .status_clear (status_clear),
      .local_cycle  (local_cycle),
      .local_epoch  (local_mf[3:0]),
      .local_loaded (local_loaded),
      .local_jump   (local_jump),
      .link_ok      (link_ok[group / 2]),
      .valid        (rx_valid[group]),
      .valid_next   (group_valid_next[group]),
      .stale        (rx_stale[group]),
      .sample_i     (rx_i[group]),
      .sample_q     (rx_q[group]),
      .group_valid  (group_valid[group]),
      .margin       (group_margin[group]),
      .crc_errors   (group_crc_errors[group])
    );
  end

  // Every group reads on the same parity of the local counter, so their next valids agree
  assign rx_valid_next = &group_valid_next;

  // local multiframe counter
  link_sysref u_sysref (
    .dp_clk         (dp_clk),
    .dp_rst         (dp_rst),
    .sysref_pad     (sysref),
    .arm            (sysref_arm),
    .status_clear   (status_clear),
    .local_cycle    (local_cycle),
    .local_mf       (local_mf),
    .armed          (sysref_armed),
    .loaded         (sysref_loaded),
    .counter_loaded (local_loaded),
    .alarm          (sysref_alarm),
    .move_count     (sysref_move_count),
    .jump           (local_jump)
  );

  assign local_word  = local_cycle[9:1];
  assign local_phase = local_cycle[0];

  // sync request and transmit link
  link_sync u_sync (
    .dp_clk           (dp_clk),
    .dp_rst           (dp_rst),
    .sync_force_async (sync_force),
    .link_enable      (link_enable),
    .link_trained     (link_trained),
    .local_cycle      (local_cycle),
    .request          (sync_request),
    .sync_pad         (sync_req),
    .backoff          (sync_backoff)
  );

  link_tx u_tx (
    .dp_clk      (dp_clk),
    .tx_eclk     (tx_eclk),
    .dp_rst      (dp_rst),
    .local_cycle (local_cycle),
    .tx_valid    (tx_valid),
    .tx_stale    (tx_stale),
    .tx_i        (tx_i),
    .tx_q        (tx_q),
    .lane_pad    (tx_lane),
    .clk_pad     (tx_clk)
  );

endmodule

module rxbb #(
  parameter int CORR_LAGS = 64
) (
  input  logic [35:0] adc_i,
  input  logic [35:0] adc_q,
  input  logic        adc_valid,
  output logic        fe_rx_en,
  output logic [5:0]  fe_gain,

  input  logic        nb_valid,
  input  logic [63:0] nb_data,
  output logic        nb_ready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic [5:0] reset_region;

  // window commands
  logic        cmd_valid;
  logic [5:0]  cmd_anchor;
  logic [3:0]  cmd_code;
  logic [15:0] cmd_freq;
  logic [10:0] cmd_phase;
  logic [2:0]  cmd_sample;
  logic [31:0] cmd_start;

  // end of a fold
  logic        fold_done;
  logic        fold_done_set;
  logic [5:0]  fold_done_anchor;
  logic [3:0]  fold_done_code;
  logic [31:0] fold_done_start;
  logic [2:0]  fold_done_sample;
  logic        fold_done_gap;

  // fold reads
  logic         fold_read_enable;
  logic         fold_read_set;
  logic [7:0]   fold_read_row;
  logic [191:0] fold_read_data;
  logic [63:0]  fold_tail_data;

  // front clock
  logic west_front_enable;
  logic corr_front_enable;
  logic clk_front;

  // results
  logic        result_valid;
  logic [63:0] result_word;
  logic        result_ready;
  logic        miss_valid;
  logic [63:0] miss_word;
  logic        miss_ready;
  logic        results_pending;

  // main-domain register bus
  logic        mbus_request;
  logic [5:0]  mbus_target;
  logic        mbus_write;
  logic [15:0] mbus_addr;
  logic [31:0] mbus_wdata;
  logic [3:0]  mbus_strb;
  logic        sched_mbus_done;
  logic [31:0] sched_mbus_rdata;
  logic        window_mbus_done;
  logic [31:0] window_mbus_rdata;
  logic        cir_mbus_done;
  logic [31:0] cir_mbus_rdata;
  logic        fpd_mbus_done;
  logic [31:0] fpd_mbus_rdata;
  logic        results_mbus_done;
  logic [31:0] results_mbus_rdata;
  logic        mbist_mbus_done;
  logic [31:0] mbist_mbus_rdata;

  // nb receiver to scheduler
  logic [31:0] time_now;
  logic        word_valid;
  logic [63:0] word_data;
  logic [31:0] word_time;
  logic        word_take;
  logic [7:0]  nb_drops;

  // memory self-test
  logic        clk_mbist;
  logic        mbist_clock_request;
  logic        mbist_busy;
  logic        mbist_nb_hold;
  logic        front_clock_hold;
  logic        store_clock_hold;
  logic        east_clock_hold;
  logic        store_clear;
  logic        results_clear;
  logic [95:0] lane_command;
  logic [15:0] store_command;
  logic [15:0] context_command;
  logic [15:0] results_command;
  logic [18:0] mbist_fail;
  logic [11:0] lane_fail;
  logic        window_idle;
  logic        store_idle;
  logic        sched_idle;
  logic        nb_idle;

  // the chains are stitched in the layout
  assign scan_out = '0;

  rxbb_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_region (reset_region)
  );

  rxbb_clock_gate u_gate_front (
    .clk       (clk),
    .reset     (reset_region[0] | reset_region[1]),
    .enable    (west_front_enable | corr_front_enable | front_clock_hold),
    .test_mode (test_mode),
    .gated_clk (clk_front)
  );

  // west units and fold lanes
  logic [35:0]  sample_i;
  logic [35:0]  sample_q;
  logic         sample_valid;
  logic         nco_load;
  logic [15:0]  nco_phase;
  logic [95:0]  nco_steps;
  logic [47:0]  phasor_cos;
  logic [47:0]  phasor_sin;
  logic [143:0] derotated;
  logic         position_valid;
  logic         position_set;
  logic [7:0]   position_row;
  logic [2:0]   position_lane;
  logic [4:0]   position_symbol;
  logic [5:0]   lane_valid;
  logic [5:0]   lane_first;
  logic [5:0]   lane_set;
  logic [47:0]  lane_row;
  logic [143:0] lane_data;

  rxbb_window u_window (
    .clk               (clk),
    .reset             (reset_region[0]),
    .test_mode         (test_mode),
    .cmd_valid         (cmd_valid),
    .cmd_anchor        (cmd_anchor),
    .cmd_code          (cmd_code),
    .cmd_freq          (cmd_freq),
    .cmd_phase         (cmd_phase),
    .cmd_sample        (cmd_sample),
    .cmd_start         (cmd_start),
    .sample_valid      (sample_valid),
    .mbus_request      (mbus_request),
    .mbus_select       (mbus_target[1]),
    .mbus_write        (mbus_write),
    .mbus_wdata        (mbus_wdata[5:0]),
    .mbus_byte_enable  (mbus_strb[0]),
    .window_mbus_done  (window_mbus_done),
    .window_mbus_rdata (window_mbus_rdata),
    .west_front_enable (west_front_enable),
    .nco_load          (nco_load),
    .nco_phase         (nco_phase),
    .nco_steps         (nco_steps),
    .position_valid    (position_valid),
    .position_set      (position_set),
    .position_row      (position_row),
    .position_lane     (position_lane),
    .position_symbol   (position_symbol),
    .fe_rx_en          (fe_rx_en),
    .fe_gain           (fe_gain),
    .fold_done         (fold_done),
    .fold_done_set     (fold_done_set),
    .fold_done_anchor  (fold_done_anchor),
    .fold_done_code    (fold_done_code),
    .fold_done_start   (fold_done_start),
    .fold_done_sample  (fold_done_sample),
    .fold_done_gap     (fold_done_gap),
    .window_idle       (window_idle)
  );

  rxbb_adc_in u_adc_in (
    .clk          (clk_front),
    .reset        (reset_region[0]),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .adc_valid    (adc_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid)
  );

  rxbb_nco u_nco (
    .clk         (clk_front),
    .load        (nco_load),
    .start_phase (nco_phase),
    .start_steps (nco_steps),
    .phasor_cos  (phasor_cos),
    .phasor_sin  (phasor_sin)
  );

  rxbb_align u_align (
    .clk             (clk_front),
    .reset           (reset_region[0]),
    .position_valid  (position_valid),
    .position_set    (position_set),
    .position_row    (position_row),
    .position_lane   (position_lane),
    .position_symbol (position_symbol),
    .derotated       (derotated),
    .fold_read_set   (fold_read_set),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_set        (lane_set),
    .lane_row        (lane_row),
    .lane_data       (lane_data),
    .fold_tail_data  (fold_tail_data)
  );

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    rxbb_derot u_derot (
      .clk        (clk_front),
      .sample_i   (sample_i[6*lane +: 6]),
      .sample_q   (sample_q[6*lane +: 6]),
      .phasor_cos (phasor_cos[8*lane +: 8]),
      .phasor_sin (phasor_sin[8*lane +: 8]),
      .derotated  (derotated[24*lane +: 24])
    );

    rxbb_fold_lane u_fold_lane (
      .clk              (clk_front),
      .reset            (reset_region[1]),
      .lane_valid       (lane_valid[lane]),
      .lane_first       (lane_first[lane]),
      .lane_set         (lane_set[lane]),
      .lane_row         (lane_row[8*lane +: 8]),
      .lane_data        (lane_data[24*lane +: 24]),
      .fold_read_enable (fold_read_enable),
      .fold_read_set    (fold_read_set),
      .fold_read_row    (fold_read_row),
      .read_data        (fold_read_data[32*lane +: 32]),
      .clk_mbist        (clk_mbist),
      .test_mode        (test_mode),
      .mbist_command    (lane_command[16*lane +: 16]),
      .mbist_fail       (lane_fail[2*lane +: 2])
    );

    assign mbist_fail[lane] = lane_fail[2*lane];
    assign mbist_fail[6 + lane] = lane_fail[2*lane + 1];
  end

  // correlator, cir store and detector
  logic        drain_valid;
  logic [7:0]  drain_lag;
  logic [47:0] drain_data;
  logic        drain_last;
  logic        corr_busy;
  logic [5:0]  window_anchor;
  logic [26:0] window_start;
  logic [2:0]  window_sample;
  logic        window_gap;
  logic        store_clock;
  logic        cir_complete;
  logic        detect_busy;
  logic        detect_read_request;
  logic [7:0]  detect_read_lag;
  logic        detect_read_grant;
  logic        detect_data_valid;
  logic [47:0] detect_data;

  rxbb_corr #(
    .CORR_LAGS (CORR_LAGS)
  ) u_corr (
    .clk               (clk),
    .reset             (reset_region[2]),
    .test_mode         (test_mode),
    .fold_done         (fold_done),
    .fold_done_set     (fold_done_set),
    .fold_done_anchor  (fold_done_anchor),
    .fold_done_code    (fold_done_code),
    .fold_done_start   (fold_done_start[26:0]),
    .fold_done_sample  (fold_done_sample),
    .fold_done_gap     (fold_done_gap),
    .fold_read_enable  (fold_read_enable),
    .fold_read_set     (fold_read_set),
    .fold_read_row     (fold_read_row),
    .fold_read_data    (fold_read_data),
    .fold_tail_data    (fold_tail_data),
    .corr_front_enable (corr_front_enable),
    .drain_valid       (drain_valid),
    .drain_lag         (drain_lag),
    .drain_data        (drain_data),
    .drain_last        (drain_last),
    .corr_busy         (corr_busy),
    .window_anchor     (window_anchor),
    .window_start      (window_start),
    .window_sample     (window_sample),
    .window_gap        (window_gap)
  );

  rxbb_cir u_cir (
    .clk                 (clk),
    .reset               (reset_region[3]),
    .test_mode           (test_mode),
    .store_clock         (store_clock),
    .drain_valid         (drain_valid),
    .drain_lag           (drain_lag),
    .drain_data          (drain_data),
    .drain_last          (drain_last),
    .corr_busy           (corr_busy),
    .cir_complete        (cir_complete),
    .detect_busy         (detect_busy),
    .detect_read_request (detect_read_request),
    .detect_read_lag     (detect_read_lag),
    .detect_read_grant   (detect_read_grant),
    .detect_data_valid   (detect_data_valid),
    .detect_data         (detect_data),
    .mbus_request        (mbus_request),
    .mbus_select         (mbus_target[2]),
    .mbus_write          (mbus_write),
    .mbus_addr           (mbus_addr[13:2]),
    .cir_mbus_done       (cir_mbus_done),
    .cir_mbus_rdata      (cir_mbus_rdata),
    .clk_mbist           (clk_mbist),
    .mbist_clock_hold    (store_clock_hold),
    .mbist_clear         (store_clear),
    .mbist_command       (store_command),
    .mbist_fail          (mbist_fail[15:12]),
    .store_idle          (store_idle)
  );

  rxbb_fpd u_fpd (
    .clk                 (clk),
    .store_clock         (store_clock),
    .reset               (reset_region[3]),
    .test_mode           (test_mode),
    .mbus_request        (mbus_request),
    .mbus_select         (mbus_target[3]),
    .mbus_write          (mbus_write),
    .mbus_wdata          (mbus_wdata[7:0]),
    .mbus_strb           (mbus_strb[0]),
    .fpd_mbus_done       (fpd_mbus_done),
    .fpd_mbus_rdata      (fpd_mbus_rdata),
    .cir_complete        (cir_complete),
    .window_anchor       (window_anchor),
    .window_start        (window_start),
    .window_sample       (window_sample),
    .window_gap          (window_gap),
    .detect_busy         (detect_busy),
    .detect_read_request (detect_read_request),
    .detect_read_lag     (detect_read_lag),
    .detect_read_grant   (detect_read_grant),
    .detect_data_valid   (detect_data_valid),
    .detect_data         (detect_data),
    .result_valid        (result_valid),
    .result_word         (result_word),
    .result_ready        (result_ready)
  );

  rxbb_nb_rx u_nb_rx (
    .clk        (clk),
    .reset      (reset_region[4]),
    .test_mode  (test_mode),
    .nb_valid   (nb_valid),
    .nb_data    (nb_data),
    .nb_ready   (nb_ready),
    .time_now   (time_now),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_time  (word_time),
    .word_take  (word_take),
    .nb_drops   (nb_drops),
    .mbist_hold (mbist_nb_hold),
    .nb_idle    (nb_idle)
  );

  rxbb_sched u_sched (
    .clk              (clk),
    .reset            (reset_region[4]),
    .test_mode        (test_mode),
    .time_now         (time_now),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_time        (word_time),
    .word_take        (word_take),
    .nb_drops         (nb_drops),
    .cmd_valid        (cmd_valid),
    .cmd_anchor       (cmd_anchor),
    .cmd_code         (cmd_code),
    .cmd_freq         (cmd_freq),
    .cmd_phase        (cmd_phase),
    .cmd_sample       (cmd_sample),
    .cmd_start        (cmd_start),
    .miss_valid       (miss_valid),
    .miss_word        (miss_word),
    .miss_ready       (miss_ready),
    .mbus_request     (mbus_request),
    .mbus_select      (mbus_target[0]),
    .mbus_window      (mbus_addr[14]),
    .mbus_addr        (mbus_addr[9:2]),
    .sched_mbus_done  (sched_mbus_done),
    .sched_mbus_rdata (sched_mbus_rdata),
    .clk_mbist        (clk_mbist),
    .mbist_clock_hold (east_clock_hold),
    .mbist_command    (context_command),
    .mbist_fail       (mbist_fail[17:16]),
    .sched_idle       (sched_idle)
  );

  rxbb_results u_results (
    .clk                (clk),
    .reset              (reset_region[5]),
    .test_mode          (test_mode),
    .result_valid       (result_valid),
    .result_word        (result_word),
    .result_ready       (result_ready),
    .miss_valid         (miss_valid),
    .miss_word          (miss_word),
    .miss_ready         (miss_ready),
    .results_pending    (results_pending),
    .mbus_request       (mbus_request),
    .mbus_select        (mbus_target[4]),
    .mbus_write         (mbus_write),
    .mbus_window        (mbus_addr[12]),
    .mbus_addr          (mbus_addr[10:2]),
    .mbus_wdata         (mbus_wdata[8:0]),
    .mbus_strb          (mbus_strb[1:0]),
    .results_mbus_done  (results_mbus_done),
    .results_mbus_rdata (results_mbus_rdata),
    .clk_mbist          (clk_mbist),
    .mbist_clock_hold   (east_clock_hold),
    .mbist_clear        (results_clear),
    .mbist_command      (results_command),
    .mbist_fail         (mbist_fail[18])
  );

  rxbb_apb u_apb (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr[15:2]),
    .apb_wdata          (apb_wdata),
    .apb_strb           (apb_strb),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .irq                (irq),
    .clk                (clk),
    .reset              (reset_region[5]),
    .test_mode          (test_mode),
    .results_pending    (results_pending),
    .mbus_request       (mbus_request),
    .mbus_target        (mbus_target),
    .mbus_write         (mbus_write),
    .mbus_addr          (mbus_addr),
    .mbus_wdata         (mbus_wdata),
    .mbus_strb          (mbus_strb),
    .sched_mbus_done    (sched_mbus_done),
    .sched_mbus_rdata   (sched_mbus_rdata),
    .window_mbus_done   (window_mbus_done),
    .window_mbus_rdata  (window_mbus_rdata),
    .cir_mbus_done      (cir_mbus_done),
    .cir_mbus_rdata     (cir_mbus_rdata),
    .fpd_mbus_done      (fpd_mbus_done),
    .fpd_mbus_rdata     (fpd_mbus_rdata),
    .results_mbus_done  (results_mbus_done),
    .results_mbus_rdata (results_mbus_rdata),
    .mbist_mbus_done    (mbist_mbus_done),
    .mbist_mbus_rdata   (mbist_mbus_rdata),
    .mbist_busy         (mbist_busy)
  );

  // memory self-test controller, its pipeline stages and the collars
  rxbb_clock_gate #(.REGISTERED(0)) u_gate_mbist (
    .clk       (clk),
    .reset     (reset_region[5]),
    .enable    (mbist_clock_request),
    .test_mode (test_mode),
    .gated_clk (clk_mbist)
  );

  rxbb_mbist u_mbist (
    .clk              (clk_mbist),
    .reset            (reset_region[5]),
    .clock_request    (mbist_clock_request),
    .mbus_request     (mbus_request),
    .mbus_select      (mbus_target[5]),
    .mbus_write       (mbus_write),
    .mbus_addr        (mbus_addr[3:2]),
    .mbus_wdata       (mbus_wdata[0]),
    .mbus_strb        (mbus_strb[0]),
    .mbist_mbus_done  (mbist_mbus_done),
    .mbist_mbus_rdata (mbist_mbus_rdata),
    .window_idle      (window_idle),
    .store_idle       (store_idle),
    .sched_idle       (sched_idle),
    .nb_idle          (nb_idle),
    .busy             (mbist_busy),
    .nb_hold          (mbist_nb_hold),
    .front_clock_hold (front_clock_hold),
    .store_clock_hold (store_clock_hold),
    .east_clock_hold  (east_clock_hold),
    .store_clear      (store_clear),
    .results_clear    (results_clear),
    .lane_command     (lane_command),
    .store_command    (store_command),
    .context_command  (context_command),
    .results_command  (results_command),
    .fail_flags       (mbist_fail)
  );

endmodule

// Closed-loop sources
`timescale 1ps/1ps

package tb_closed_pkg;

  // Set at time 0 when the links carry the analog model's samples in place of the generated traffic
  bit closed_source = 1'b0;

  import "DPI-C" function int txlc_cl_open(input int variant, input int seed, input int duration_us,
                                           input int load_step_us);
  import "DPI-C" function int txlc_cl_leakage_step(input int at_us, input real gain_db);
  import "DPI-C" function int txlc_cl_power_step(input int at_us, input real power_db);
  import "DPI-C" function int txlc_cl_reference_drop(input int branch, input longint first, input longint last,
                                                    input real gain_db);
  import "DPI-C" function int txlc_cl_send(input int link, input longint c, input real launch_ps,
                                           output int reference_word, output int received_word);
  import "DPI-C" function int txlc_cl_sent(input int link, input int group, input longint c);
  import "DPI-C" function int txlc_cl_model_word(input int link, input int group, input longint c);
  import "DPI-C" function int txlc_cl_ldac(input int dac, input real t_ps, input int codes [8]);
  import "DPI-C" function int txlc_cl_plant_ldac(input int dac, input real t_ps, input int codes [8]);
  import "DPI-C" function int txlc_cl_outstanding(input int dac, input longint before_slot);
  import "DPI-C" function int txlc_cl_output(input int link, input longint c, input int word);
  import "DPI-C" function int txlc_cl_interval(input int branch, input int index, output real end_ms,
                                               output real analog_db, output real total_db, output int samples);
  import "DPI-C" function int txlc_cl_dp_new(input int variant);
  import "DPI-C" function int txlc_cl_dp_set_slot(input int m);
  import "DPI-C" function int txlc_cl_dp_load(input int branch, input int tap, input int wi, input int wq);
  import "DPI-C" function int txlc_cl_dp_configure(input int branch, input int dint, input int frac,
      input int gain_ii, input int gain_qq, input int gain_qi, input int mu_shift, input int active,
      input int adapt, input int auto_mode);
  import "DPI-C" function int txlc_cl_dp_slot(
      input int w_r0a, input int stale_r0a, input int w_r0b, input int stale_r0b,
      input int w_r1a, input int stale_r1a, input int w_r1b, input int stale_r1b,
      output int out_t0, output int out_t1);
  import "DPI-C" function int txlc_cl_host_settings(input int step_limit, input int window_log2,
      input int good_margin, input int divergence_margin, input int digital_margin, input int reference_floor,
      input int dither);
  import "DPI-C" function int txlc_cl_rtl_issue(input int branch, input longint cycle, input longint act_slot,
                                                input int codes [8], input int limit);
  import "DPI-C" function int txlc_cl_rtl_return(input int branch, input longint cycle, input int codes [8],
                                                 input int settings [7]);
  import "DPI-C" function int txlc_cl_rtl_event(input int branch, input int kind, input longint cycle,
                                                input int dropped);
  import "DPI-C" function int txlc_cl_unmatched(input int branch, input longint before_slot, output int rtl,
                                                output int model);
  import "DPI-C" function int txlc_cl_controller(input int branch, output int running, output int issues,
                                                 output int loads, output int triggers, output int phase);
  import "DPI-C" function string txlc_cl_note();
  import "DPI-C" function int txlc_cl_standin(input int branch, input longint start_slot);
  import "DPI-C" function int txlc_cl_request(input int branch, output longint slot, output int codes [8],
                                              output int value);
  import "DPI-C" function int txlc_cl_schedule(output int detect_slots, output int solve_slots,
                                               output int snapshot_samples, output int trigger_command_slots);
  import "DPI-C" function int txlc_cl_branches();
  import "DPI-C" function real txlc_cl_now_ns(input int branch);
  import "DPI-C" function int txlc_cl_errors();
  import "DPI-C" function string txlc_cl_message();

endpackage

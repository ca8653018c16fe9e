// Uelzen-DQM top level: common datapath, test logic and four port partitions
module dqm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_clk,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [71:0]  in_data,
  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [15:0]  drop_handle,
  input  logic         tod_valid,
  output logic         tod_ready,
  input  logic [31:0]  tod_time,

  input  logic [3:0]   deq_valid,
  output logic [3:0]   deq_ready,
  output logic [3:0]   eg_valid,
  input  logic [3:0]   eg_ready,
  output logic [127:0] eg_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Clocks, resets and test mode
  logic       clk_top;
  logic       pclk_top;
  logic [3:0] clk_port;
  logic       core_rst_n;
  logic       core_hold_n;
  logic       result_rst_n;
  logic       apb_rst_n;
  logic [3:0] port_rst_n;
  logic       test_mode;
  logic       extest;
  logic       bist_reset;

  dqm_clock_reset u_clock_reset (
    .clk          (clk),
    .pclk         (pclk),
    .test_clk     (test_clk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_reset   (bist_reset),
    .clk_top      (clk_top),
    .pclk_top     (pclk_top),
    .clk_port     (clk_port),
    .core_rst_n   (core_rst_n),
    .core_hold_n  (core_hold_n),
    .result_rst_n (result_rst_n),
    .apb_rst_n    (apb_rst_n),
    .port_rst_n   (port_rst_n)
  );

  // TAP and boundary scan
  logic         tap_bist_start;
  logic [17:0]  bist_status;
  logic         bsr_capture;
  logic         bsr_shift;
  logic         bsr_update;
  logic         bsr_tdi;
  logic         bsr_tdo;
  logic [163:0] pin_in;
  logic [188:0] core_out;
  logic [188:0] pin_out;

  dqm_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .extest      (extest),
    .bist_start  (tap_bist_start),
    .bist_status (bist_status),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_tdi     (bsr_tdi),
    .bsr_tdo     (bsr_tdo)
  );

  // Core values for the output pins
  logic         core_in_ready;
  logic         core_drop_valid;
  logic [15:0]  core_drop_handle;
  logic         core_tod_ready;
  logic [3:0]   core_deq_ready;
  logic [3:0]   core_eg_valid;
  logic [127:0] core_eg_data;
  logic [31:0]  core_prdata;
  logic         core_pready;
  logic         core_pslverr;

  assign pin_in = {apb_pwdata, apb_paddr, apb_pwrite, apb_penable, apb_psel, eg_ready, deq_valid,
                   tod_time, tod_valid, drop_ready, in_data, in_valid};
  // The core's own ready and valid outputs fall as soon as rst_n does, two
  // edges before the core logic is reset.
  logic out_in_ready;
  logic out_drop_valid;
  logic out_tod_ready;

  assign out_in_ready = core_in_ready && core_hold_n;
  assign out_drop_valid = core_drop_valid && core_hold_n;
  assign out_tod_ready = core_tod_ready && core_hold_n;

  assign core_out = {core_pslverr, core_pready, core_prdata, core_eg_data, core_eg_valid, core_deq_ready,
                     out_tod_ready, core_drop_handle, out_drop_valid, out_in_ready};
  assign {apb_pslverr, apb_pready, apb_prdata, eg_data, eg_valid, deq_ready,
          tod_ready, drop_handle, drop_valid, in_ready} = pin_out;

  dqm_boundary_scan u_boundary_scan (
    .tck         (tck),
    .extest      (extest),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .bsr_tdi     (bsr_tdi),
    .bsr_tdo     (bsr_tdo),
    .pin_in      (pin_in),
    .core_out    (core_out),
    .pin_out     (pin_out)
  );

  // APB slave and registers
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  dqm_apb_slave u_apb (
    .pclk       (pclk_top),
    .apb_rst_n  (apb_rst_n),
    .clk        (clk_top),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (core_prdata),
    .pready     (core_pready),
    .pslverr    (core_pslverr),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error)
  );

  logic        ingress_enable;
  logic        apb_bist_start;
  logic [3:0]  mem_request;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic        mem_upper;
  logic [31:0] mem_wdata;
  logic        dispatcher_done;
  logic [31:0] dispatcher_rdata;
  logic        counters_done;
  logic [31:0] counters_rdata;
  logic [31:0] time_of_day;
  logic [15:0] bist_stat_chain [5];

  dqm_regs u_regs (
    .clk              (clk_top),
    .rst_n            (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_error        (rsp_error),
    .ingress_enable   (ingress_enable),
    .bist_start       (apb_bist_start),
    .list_empty       (bist_stat_chain[0][15:12]),
    .bist_status      (bist_status),
    .now              (time_of_day),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_addr         (mem_addr),
    .mem_upper        (mem_upper),
    .mem_wdata        (mem_wdata),
    .dispatcher_done  (dispatcher_done),
    .dispatcher_rdata (dispatcher_rdata),
    .counters_done    (counters_done),
    .counters_rdata   (counters_rdata)
  );

  // Time of day
  logic time_valid;

  always_ff @(posedge clk_top or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_tod_ready <= 1'b0;
      time_valid <= 1'b0;
      time_of_day <= '0;
    end else begin
      core_tod_ready <= 1'b1;
      time_valid <= tod_valid && core_tod_ready;
      if (tod_valid && core_tod_ready) begin
        time_of_day <= tod_time;
      end
    end
  end

  // Top memories
  logic        quiesce;
  logic        top_bist_en;
  logic        top_bist_men;
  logic        top_bist_wen;
  logic        top_bist_ren;
  logic [7:0]  top_bist_addr;
  logic        top_bist_data;

  logic        cfg_men;
  logic        cfg_wen;
  logic        cfg_ren;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_din;
  logic [31:0] cfg_mask;
  logic [31:0] cfg_dout;

  logic        bucket_men;
  logic        bucket_wen;
  logic        bucket_ren;
  logic [7:0]  bucket_addr;
  logic [63:0] bucket_din;
  logic [63:0] bucket_mask;
  logic [63:0] bucket_dout;

  logic        admit_men;
  logic        admit_wen;
  logic        admit_ren;
  logic [7:0]  admit_addr;
  logic [63:0] admit_din;
  logic [63:0] admit_mask;
  logic [63:0] admit_dout;

  logic        drops_men;
  logic        drops_wen;
  logic        drops_ren;
  logic [7:0]  drops_addr;
  logic [31:0] drops_din;
  logic [31:0] drops_mask;
  logic [31:0] drops_dout;

  dqm_sram_256x32 u_cfg_ram (
    .clk       (clk_top),
    .men       (cfg_men),
    .wen       (cfg_wen),
    .ren       (cfg_ren),
    .addr      (cfg_addr),
    .din       (cfg_din),
    .mask      (cfg_mask),
    .dout      (cfg_dout),
    .bist_en   (top_bist_en),
    .bist_men  (top_bist_men),
    .bist_wen  (top_bist_wen),
    .bist_ren  (top_bist_ren),
    .bist_addr (top_bist_addr),
    .bist_din  ({32{top_bist_data}})
  );

  dqm_sram_256x64 u_bucket_ram (
    .clk       (clk_top),
    .men       (bucket_men),
    .wen       (bucket_wen),
    .ren       (bucket_ren),
    .addr      (bucket_addr),
    .din       (bucket_din),
    .mask      (bucket_mask),
    .dout      (bucket_dout),
    .bist_en   (top_bist_en),
    .bist_men  (top_bist_men),
    .bist_wen  (top_bist_wen),
    .bist_ren  (top_bist_ren),
    .bist_addr (top_bist_addr),
    .bist_din  ({64{top_bist_data}})
  );

  dqm_sram_256x64 u_admit_ram (
    .clk       (clk_top),
    .men       (admit_men),
    .wen       (admit_wen),
    .ren       (admit_ren),
    .addr      (admit_addr),
    .din       (admit_din),
    .mask      (admit_mask),
    .dout      (admit_dout),
    .bist_en   (top_bist_en),
    .bist_men  (top_bist_men),
    .bist_wen  (top_bist_wen),
    .bist_ren  (top_bist_ren),
    .bist_addr (top_bist_addr),
    .bist_din  ({64{top_bist_data}})
  );

  dqm_sram_256x32 u_drops_ram (
    .clk       (clk_top),
    .men       (drops_men),
    .wen       (drops_wen),
    .ren       (drops_ren),
    .addr      (drops_addr),
    .din       (drops_din),
    .mask      (drops_mask),
    .dout      (drops_dout),
    .bist_en   (top_bist_en),
    .bist_men  (top_bist_men),
    .bist_wen  (top_bist_wen),
    .bist_ren  (top_bist_ren),
    .bist_addr (top_bist_addr),
    .bist_din  ({32{top_bist_data}})
  );

  // Dispatcher
  logic        enq_valid_chain [5];
  logic [73:0] enq_data_chain [5];
  logic [3:0]  credit_chain [5];
  logic        police_valid;
  logic        police_ready;
  logic [23:0] police_data;
  logic        admit_valid;
  logic        admit_ready;
  logic [7:0]  admit_flow;
  logic [15:0] admit_length;
  logic        dispatcher_idle;

  dqm_dispatcher u_dispatcher (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .ingress_enable (ingress_enable),
    .quiesce        (quiesce),
    .now            (time_of_day),
    .in_valid       (in_valid),
    .in_ready       (core_in_ready),
    .in_data        (in_data),
    .cfg_men        (cfg_men),
    .cfg_wen        (cfg_wen),
    .cfg_ren        (cfg_ren),
    .cfg_addr       (cfg_addr),
    .cfg_din        (cfg_din),
    .cfg_mask       (cfg_mask),
    .cfg_dout       (cfg_dout),
    .bucket_men     (bucket_men),
    .bucket_wen     (bucket_wen),
    .bucket_ren     (bucket_ren),
    .bucket_addr    (bucket_addr),
    .bucket_din     (bucket_din),
    .bucket_mask    (bucket_mask),
    .bucket_dout    (bucket_dout),
    .mem_request    (mem_request[1:0]),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_upper      (mem_upper),
    .mem_wdata      (mem_wdata),
    .mem_done       (dispatcher_done),
    .mem_rdata      (dispatcher_rdata),
    .enq_valid      (enq_valid_chain[0]),
    .enq_data       (enq_data_chain[0]),
    .credit_return  (credit_chain[0]),
    .police_valid   (police_valid),
    .police_ready   (police_ready),
    .police_data    (police_data),
    .admit_valid    (admit_valid),
    .admit_ready    (admit_ready),
    .admit_flow     (admit_flow),
    .admit_length   (admit_length),
    .idle           (dispatcher_idle)
  );

  // Drops and counters
  logic        drop_valid_chain [5];
  logic        drop_ready_chain [5];
  logic [23:0] drop_data_chain [5];
  logic        count_valid;
  logic        count_ready;
  logic [7:0]  count_flow;
  logic        merger_idle;
  logic        admit_idle;
  logic        drops_idle;

  dqm_drop_merger u_drop_merger (
    .clk          (clk_top),
    .rst_n        (core_rst_n),
    .police_valid (police_valid),
    .police_ready (police_ready),
    .police_data  (police_data),
    .chain_valid  (drop_valid_chain[0]),
    .chain_ready  (drop_ready_chain[0]),
    .chain_data   (drop_data_chain[0]),
    .drop_valid   (core_drop_valid),
    .drop_ready   (drop_ready),
    .drop_handle  (core_drop_handle),
    .count_valid  (count_valid),
    .count_ready  (count_ready),
    .count_flow   (count_flow),
    .idle         (merger_idle)
  );

  dqm_counters u_counters (
    .clk          (clk_top),
    .rst_n        (core_rst_n),
    .quiesce      (quiesce),
    .admit_valid  (admit_valid),
    .admit_ready  (admit_ready),
    .admit_flow   (admit_flow),
    .admit_length (admit_length),
    .drop_valid   (count_valid),
    .drop_ready   (count_ready),
    .drop_flow    (count_flow),
    .mem_request  (mem_request[3:2]),
    .mem_write    (mem_write),
    .mem_addr     (mem_addr),
    .mem_upper    (mem_upper),
    .mem_wdata    (mem_wdata),
    .mem_done     (counters_done),
    .mem_rdata    (counters_rdata),
    .admit_men    (admit_men),
    .admit_wen    (admit_wen),
    .admit_ren    (admit_ren),
    .admit_addr   (admit_addr),
    .admit_din    (admit_din),
    .admit_mask   (admit_mask),
    .admit_dout   (admit_dout),
    .drops_men    (drops_men),
    .drops_wen    (drops_wen),
    .drops_ren    (drops_ren),
    .drops_addr   (drops_addr),
    .drops_din    (drops_din),
    .drops_mask   (drops_mask),
    .drops_dout   (drops_dout),
    .admit_idle   (admit_idle),
    .drops_idle   (drops_idle)
  );

  // BIST
  logic [15:0] bist_cmd_chain [5];

  dqm_bist_ctrl u_bist (
    .clk           (clk_top),
    .rst_n         (result_rst_n),
    .core_rst_n    (core_rst_n),
    .start_apb     (apb_bist_start),
    .start_tap     (tap_bist_start),
    .dispatch_idle (dispatcher_idle && admit_idle),
    .drop_idle     (merger_idle && drops_idle),
    .bist_stat     (bist_stat_chain[0]),
    .cfg_dout      (cfg_dout),
    .bucket_dout   (bucket_dout),
    .admit_dout    (admit_dout),
    .drops_dout    (drops_dout),
    .quiesce       (quiesce),
    .bist_cmd      (bist_cmd_chain[0]),
    .top_bist_en   (top_bist_en),
    .top_bist_men  (top_bist_men),
    .top_bist_wen  (top_bist_wen),
    .top_bist_ren  (top_bist_ren),
    .top_bist_addr (top_bist_addr),
    .top_bist_data (top_bist_data),
    .bist_reset    (bist_reset),
    .status        (bist_status)
  );

  // Port partitions
  logic        time_valid_chain [5];
  logic [31:0] time_chain [5];

  assign time_valid_chain[0] = time_valid;
  assign time_chain[0] = time_of_day;

  // East end of the chains
  assign credit_chain[4] = 4'b0;
  assign drop_valid_chain[4] = 1'b0;
  assign drop_data_chain[4] = 24'b0;
  assign bist_stat_chain[4] = 16'b0;

  // Group 0 chains are stitched in the netlist
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'b0;

  dqm_port u_port0 (
    .clk            (clk_port[0]),
    .rst_n          (port_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .port_id        (2'd0),
    .enq_in_valid   (enq_valid_chain[0]),
    .enq_in_data    (enq_data_chain[0]),
    .enq_out_valid  (enq_valid_chain[1]),
    .enq_out_data   (enq_data_chain[1]),
    .credit_in      (credit_chain[1]),
    .credit_out     (credit_chain[0]),
    .time_in_valid  (time_valid_chain[0]),
    .time_in        (time_chain[0]),
    .time_out_valid (time_valid_chain[1]),
    .time_out       (time_chain[1]),
    .drop_in_valid  (drop_valid_chain[1]),
    .drop_in_ready  (drop_ready_chain[1]),
    .drop_in_data   (drop_data_chain[1]),
    .drop_out_valid (drop_valid_chain[0]),
    .drop_out_ready (drop_ready_chain[0]),
    .drop_out_data  (drop_data_chain[0]),
    .bist_cmd_in    (bist_cmd_chain[0]),
    .bist_cmd_out   (bist_cmd_chain[1]),
    .bist_stat_in   (bist_stat_chain[1]),
    .bist_stat_out  (bist_stat_chain[0]),
    .deq_valid      (deq_valid[0]),
    .deq_ready      (core_deq_ready[0]),
    .eg_valid       (core_eg_valid[0]),
    .eg_ready       (eg_ready[0]),
    .eg_data        (core_eg_data[31:0])
  );

  dqm_port u_port1 (
    .clk            (clk_port[1]),
    .rst_n          (port_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .port_id        (2'd1),
    .enq_in_valid   (enq_valid_chain[1]),
    .enq_in_data    (enq_data_chain[1]),
    .enq_out_valid  (enq_valid_chain[2]),
    .enq_out_data   (enq_data_chain[2]),
    .credit_in      (credit_chain[2]),
    .credit_out     (credit_chain[1]),
    .time_in_valid  (time_valid_chain[1]),
    .time_in        (time_chain[1]),
    .time_out_valid (time_valid_chain[2]),
    .time_out       (time_chain[2]),
    .drop_in_valid  (drop_valid_chain[2]),
    .drop_in_ready  (drop_ready_chain[2]),
    .drop_in_data   (drop_data_chain[2]),
    .drop_out_valid (drop_valid_chain[1]),
    .drop_out_ready (drop_ready_chain[1]),
    .drop_out_data  (drop_data_chain[1]),
    .bist_cmd_in    (bist_cmd_chain[1]),
    .bist_cmd_out   (bist_cmd_chain[2]),
    .bist_stat_in   (bist_stat_chain[2]),
    .bist_stat_out  (bist_stat_chain[1]),
    .deq_valid      (deq_valid[1]),
    .deq_ready      (core_deq_ready[1]),
    .eg_valid       (core_eg_valid[1]),
    .eg_ready       (eg_ready[1]),
    .eg_data        (core_eg_data[63:32])
  );

  dqm_port u_port2 (
    .clk            (clk_port[2]),
    .rst_n          (port_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .port_id        (2'd2),
    .enq_in_valid   (enq_valid_chain[2]),
    .enq_in_data    (enq_data_chain[2]),
    .enq_out_valid  (enq_valid_chain[3]),
    .enq_out_data   (enq_data_chain[3]),
    .credit_in      (credit_chain[3]),
    .credit_out     (credit_chain[2]),
    .time_in_valid  (time_valid_chain[2]),
    .time_in        (time_chain[2]),
    .time_out_valid (time_valid_chain[3]),
    .time_out       (time_chain[3]),
    .drop_in_valid  (drop_valid_chain[3]),
    .drop_in_ready  (drop_ready_chain[3]),
    .drop_in_data   (drop_data_chain[3]),
    .drop_out_valid (drop_valid_chain[2]),
    .drop_out_ready (drop_ready_chain[2]),
    .drop_out_data  (drop_data_chain[2]),
    .bist_cmd_in    (bist_cmd_chain[2]),
    .bist_cmd_out   (bist_cmd_chain[3]),
    .bist_stat_in   (bist_stat_chain[3]),
    .bist_stat_out  (bist_stat_chain[2]),
    .deq_valid      (deq_valid[2]),
    .deq_ready      (core_deq_ready[2]),
    .eg_valid       (core_eg_valid[2]),
    .eg_ready       (eg_ready[2]),
    .eg_data        (core_eg_data[95:64])
  );

  dqm_port u_port3 (
    .clk            (clk_port[3]),
    .rst_n          (port_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .port_id        (2'd3),
    .enq_in_valid   (enq_valid_chain[3]),
    .enq_in_data    (enq_data_chain[3]),
    .enq_out_valid  (enq_valid_chain[4]),
    .enq_out_data   (enq_data_chain[4]),
    .credit_in      (credit_chain[4]),
    .credit_out     (credit_chain[3]),
    .time_in_valid  (time_valid_chain[3]),
    .time_in        (time_chain[3]),
    .time_out_valid (time_valid_chain[4]),
    .time_out       (time_chain[4]),
    .drop_in_valid  (drop_valid_chain[4]),
    .drop_in_ready  (drop_ready_chain[4]),
    .drop_in_data   (drop_data_chain[4]),
    .drop_out_valid (drop_valid_chain[3]),
    .drop_out_ready (drop_ready_chain[3]),
    .drop_out_data  (drop_data_chain[3]),
    .bist_cmd_in    (bist_cmd_chain[3]),
    .bist_cmd_out   (bist_cmd_chain[4]),
    .bist_stat_in   (bist_stat_chain[4]),
    .bist_stat_out  (bist_stat_chain[3]),
    .deq_valid      (deq_valid[3]),
    .deq_ready      (core_deq_ready[3]),
    .eg_valid       (core_eg_valid[3]),
    .eg_ready       (eg_ready[3]),
    .eg_data        (core_eg_data[127:96])
  );

endmodule

// March C- controller for the sixteen SRAMs
//
// A start from APB or the TAP quiesces ingress and drains every list. Once the
// top and the partitions have stayed idle for 32 cycles, we run the March
// elements on the top SRAMs directly and on the partitions' SRAMs through the
// command chain. We read the partitions' sticky fail bits back after the chain
// has drained, and then reset the core. Everything here runs on the result
// reset, so the sequence and its result survive that core reset.
module dqm_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        start_apb,
  input  logic        start_tap,
  input  logic        dispatch_idle,
  input  logic        drop_idle,
  input  logic [15:0] bist_stat,
  input  logic [31:0] cfg_dout,
  input  logic [63:0] bucket_dout,
  input  logic [63:0] admit_dout,
  input  logic [31:0] drops_dout,
  output logic        quiesce,
  output logic [15:0] bist_cmd,
  output logic        top_bist_en,
  output logic        top_bist_men,
  output logic        top_bist_wen,
  output logic        top_bist_ren,
  output logic [7:0]  top_bist_addr,
  output logic        top_bist_data,
  output logic        bist_reset,
  output logic [17:0] status
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    SETTLE,
    LEAVE,
    CAPTURE,
    RESET,
    RELEASE
  } bist_state_t;

  bist_state_t state;
  logic [4:0]  wait_count;
  logic        wait_done;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  address;

  logic        tap_level;
  logic        tap_level_q;
  logic [2:0]  tap_armed;
  logic        start;

  logic [15:0] bist_stat_q;
  logic        all_idle_q;

  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        next_descending;
  logic        op_read;
  logic        op_data;

  logic        cmd_drain;
  logic        cmd_clear;
  logic        cmd_bist_en;
  logic        cmd_men;
  logic        cmd_wen;
  logic        cmd_ren;
  logic        cmd_check;
  logic        cmd_data;
  logic [7:0]  cmd_addr;

  logic [31:0] cfg_q;
  logic [63:0] bucket_q;
  logic [63:0] admit_q;
  logic [31:0] drops_q;
  logic        check_d1;
  logic        check_d2;
  logic        data_d1;
  logic        data_d2;
  logic [3:0]  mismatch;
  logic [3:0]  top_fail;

  logic        running;
  logic        done;
  logic [15:0] fail;

  // Start from the TAP
  // The synchronised level is ignored for three cycles after reset, so a
  // level already high at reset is not taken for a new request.
  dqm_sync u_tap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_tap),
    .q     (tap_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_level_q <= 1'b0;
      tap_armed <= 3'b000;
    end else begin
      tap_level_q <= tap_level;
      tap_armed <= {tap_armed[1:0], 1'b1};
    end
  end

  assign start = state == IDLE && (start_apb || (tap_armed[2] && tap_level && !tap_level_q));

  // Idle detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_stat_q <= '0;
      all_idle_q <= 1'b0;
    end else begin
      bist_stat_q <= bist_stat;
      all_idle_q <= dispatch_idle && drop_idle && &bist_stat_q[15:12];
    end
  end

  // March pointer
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign wait_done = &wait_count;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          wait_count <= '0;
          if (start) begin
            state <= DRAIN;
          end
        end

        // Every list and pipeline must stay idle for 32 cycles, longer than
        // a descriptor or an idle bit takes to cross the four hops.
        DRAIN: begin
          if (!all_idle_q) begin
            wait_count <= '0;
          end else if (wait_done) begin
            wait_count <= '0;
            state <= ENTER;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        ENTER: begin
          element <= '0;
          phase <= 1'b0;
          address <= '0;
          if (wait_count[0]) begin
            wait_count <= '0;
            state <= MARCH;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        MARCH: begin
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= SETTLE;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_done) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_done) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          state <= RESET;
        end

        RESET: begin
          if (wait_count[1:0] == 2'd3) begin
            wait_count <= '0;
            state <= RELEASE;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        RELEASE: begin
          if (core_rst_n) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operation of the current pointer
  assign op_read = element != 3'd0 && !phase;
  assign op_data = op_read ? !element[0] : element[0];

  // Command
  // Every command bit is a flop, so the top SRAMs' BIST pins and the chain
  // see the same sequence: men stays low in the two cycles on each side of a
  // bist_en change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_drain <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_bist_en <= 1'b0;
      cmd_men <= 1'b0;
      cmd_wen <= 1'b0;
      cmd_ren <= 1'b0;
      cmd_check <= 1'b0;
      cmd_data <= 1'b0;
      cmd_addr <= '0;
      quiesce <= 1'b0;
      bist_reset <= 1'b0;
    end else begin
      cmd_drain <= state inside {DRAIN, ENTER, MARCH, SETTLE, LEAVE, CAPTURE};
      cmd_clear <= state == DRAIN;
      cmd_bist_en <= state inside {ENTER, MARCH, SETTLE};
      cmd_men <= state == MARCH;
      cmd_wen <= state == MARCH && !op_read;
      cmd_ren <= state == MARCH && op_read;
      cmd_check <= state == MARCH && op_read;
      cmd_data <= state == MARCH && op_data;
      cmd_addr <= state == MARCH ? address : 8'd0;
      quiesce <= state != IDLE;
      bist_reset <= state == RESET;
    end
  end

  assign bist_cmd = {cmd_drain, cmd_clear, cmd_bist_en, cmd_men, cmd_wen, cmd_ren, cmd_check, cmd_data, cmd_addr};
  assign top_bist_en = cmd_bist_en;
  assign top_bist_men = cmd_men;
  assign top_bist_wen = cmd_wen;
  assign top_bist_ren = cmd_ren;
  assign top_bist_addr = cmd_addr;
  assign top_bist_data = cmd_data;

  // Read data
  // Each SRAM output goes straight into a flop at the macro, because its
  // clock-to-output leaves no time for logic in the same cycle.
  always_ff @(posedge clk) begin
    cfg_q <= cfg_dout;
    bucket_q <= bucket_dout;
    admit_q <= admit_dout;
    drops_q <= drops_dout;
  end

  // Compare, two cycles behind the read command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
      data_d1 <= 1'b0;
      data_d2 <= 1'b0;
    end else begin
      check_d1 <= cmd_check;
      check_d2 <= check_d1;
      data_d1 <= cmd_data;
      data_d2 <= data_d1;
    end
  end

  assign mismatch[0] = cfg_q != {32{data_d2}};
  assign mismatch[1] = bucket_q != {64{data_d2}};
  assign mismatch[2] = admit_q != {64{data_d2}};
  assign mismatch[3] = drops_q != {32{data_d2}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_fail <= '0;
    end else if (start) begin
      top_fail <= '0;
    end else if (check_d2) begin
      top_fail <= top_fail | mismatch;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else if (state == CAPTURE) begin
      fail <= {top_fail, bist_stat_q[11:0]};
    end else if (state == RELEASE && core_rst_n) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  assign status = {done, running, fail};

endmodule

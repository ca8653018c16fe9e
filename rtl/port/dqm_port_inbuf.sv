// Input buffer of the enqueue chain and credit return
module dqm_port_inbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [71:0] push_data,

  output logic        head_valid,
  output logic [71:0] head_data,
  input  logic        pop,

  input  logic        credit_pop,
  input  logic        credit_drop,
  output logic        credit,
  output logic        empty
);

  logic [71:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;

  assign head_valid = (count != 3'd0);
  assign head_data = entry[read_index];
  assign empty = (count == 3'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Credits: four after reset, then one per freed entry
  logic [4:0] startup;
  logic [2:0] pending;
  logic       startup_done;

  assign startup_done = startup[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 5'd0;
      pending <= 3'd0;
      credit <= 1'b0;
    end else begin
      logic [2:0] next_pending;
      next_pending = pending + {2'd0, credit_pop} + {2'd0, credit_drop};
      if (startup == 5'd15) begin
        next_pending = next_pending + 3'd4;
      end
      if (!startup_done) begin
        startup <= startup + 5'd1;
      end
      credit <= (next_pending != 3'd0);
      pending <= next_pending - {2'd0, next_pending != 3'd0};
    end
  end

`ifndef SYNTHESIS
  // The checks arm at the first reset, because a simulation of the
  // netlist around this block may start in any state.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The dispatcher never holds more than four credits
  inbuf_no_overrun: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) push |-> (count != 3'd4 || pop));
`endif

endmodule

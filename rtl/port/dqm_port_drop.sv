// Drop chain hop: two-entry skid buffer, round robin between local and east
module dqm_port_drop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_data,

  input  logic        local_valid,
  input  logic [23:0] local_data,
  output logic        local_taken,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data,

  output logic        empty
);

  logic [23:0] entry [2];
  logic        read_index;
  logic        write_index;
  logic [1:0]  count;
  logic        last_local;
  logic        space;
  logic        prefer_local;
  logic        upstream_taken;
  logic        push;
  logic        pop;
  logic [23:0] push_data;

  assign space = running && (count != 2'd2);
  assign prefer_local = local_valid && !last_local;

  // Ready is held low only in the cycles that the local drop owns
  assign in_ready = space && !prefer_local;
  assign upstream_taken = in_valid && in_ready;
  assign local_taken = space && local_valid && !upstream_taken;

  assign push = upstream_taken || local_taken;
  assign push_data = upstream_taken ? in_data : local_data;
  assign pop = out_valid && out_ready;

  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_index];
  assign empty = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 1'b0;
      write_index <= 1'b0;
      count <= 2'd0;
      last_local <= 1'b0;
    end else begin
      if (push) begin
        write_index <= !write_index;
        last_local <= local_taken;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule

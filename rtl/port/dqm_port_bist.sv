// BIST collar: drives the three SRAMs' BIST ports from the registered
// command and keeps a sticky fail bit per SRAM
module dqm_port_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] command,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_address,
  output logic [47:0] bist_data,

  input  logic [47:0] link_word,
  input  logic [47:0] skip_word,
  input  logic [31:0] payload_word,

  output logic [2:0]  fail
);

  // Command {drain, clear, bist_en, men, wen, ren, check, data, addr}
  logic clear;
  logic check;
  logic data;

  assign clear = command[14];
  assign bist_en = command[13];
  assign bist_men = command[12];
  assign bist_wen = command[11];
  assign bist_ren = command[10];
  assign check = command[9];
  assign data = command[8];
  assign bist_address = command[7:0];
  assign bist_data = {48{data}};

  // The read word is in the output flops two cycles after the command
  logic check_sram;
  logic check_word;
  logic data_sram;
  logic data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sram <= 1'b0;
      check_word <= 1'b0;
      data_sram <= 1'b0;
      data_word <= 1'b0;
      fail <= 3'd0;
    end else begin
      check_sram <= bist_en && bist_men && bist_ren && check;
      check_word <= check_sram;
      data_sram <= data;
      data_word <= data_sram;
      if (clear) begin
        fail <= 3'd0;
      end else if (check_word) begin
        fail[0] <= fail[0] || (link_word != {48{data_word}});
        fail[1] <= fail[1] || (skip_word != {48{data_word}});
        fail[2] <= fail[2] || (payload_word != {32{data_word}});
      end
    end
  end

endmodule

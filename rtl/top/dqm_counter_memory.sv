// Counter memory: read-modify-write of one counter word at a time
//
// A count request reads the word, adds its increment to each 32-bit half and
// writes it back, which takes five cycles. An APB access only starts when no
// count is in flight and takes precedence over the next count, so it never
// meets an update of the same word and its write is never overwritten.
module dqm_counter_memory #(
  parameter int WORDS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  quiesce,

  input  logic                  count_valid,
  output logic                  count_ready,
  input  logic [7:0]            count_addr,
  input  logic [32*WORDS-1:0]   count_increment,

  input  logic                  mem_request,
  input  logic                  mem_write,
  input  logic [7:0]            mem_addr,
  input  logic                  mem_upper,
  input  logic [31:0]           mem_wdata,
  output logic                  mem_done,
  output logic [31:0]           mem_rdata,

  output logic                  ram_men,
  output logic                  ram_wen,
  output logic                  ram_ren,
  output logic [7:0]            ram_addr,
  output logic [32*WORDS-1:0]   ram_din,
  output logic [32*WORDS-1:0]   ram_mask,
  input  logic [32*WORDS-1:0]   ram_dout,

  output logic                  idle
);

  localparam int WIDTH = 32 * WORDS;

  typedef enum logic [2:0] {
    COUNT_IDLE,
    COUNT_READ,
    COUNT_CAPTURE,
    COUNT_LOAD,
    COUNT_SPLIT,
    COUNT_ADD,
    COUNT_ANSWER
  } count_state_t;

  count_state_t state;

  logic             pending;
  logic [7:0]       pending_addr;
  logic [WIDTH-1:0] pending_increment;
  logic             op_apb;
  logic [WIDTH-1:0] op_increment;
  logic             capture;
  logic             load;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] word_next;
  logic             start_memory;
  logic             start_count;

  assign start_memory = (state == COUNT_IDLE) && mem_request && !quiesce;
  assign start_count = (state == COUNT_IDLE) && !start_memory && pending;
  assign count_ready = !pending;

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (count_valid && count_ready) begin
      pending <= 1'b1;
    end else if (start_count) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid && count_ready) begin
      pending_addr <= count_addr;
      pending_increment <= count_increment;
    end
  end

  // Sequencer
  // Synchronous reset, so that the SRAM enables change only at clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COUNT_IDLE;
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      capture <= 1'b0;
      load <= 1'b0;
    end else begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      capture <= ram_men && ram_ren;
      load <= capture;

      case (state)
        COUNT_IDLE: begin
          if (start_memory) begin
            ram_men <= 1'b1;
            ram_wen <= mem_write;
            ram_ren <= !mem_write;
            state <= mem_write ? COUNT_ANSWER : COUNT_READ;
          end else if (start_count) begin
            ram_men <= 1'b1;
            ram_ren <= 1'b1;
            state <= COUNT_READ;
          end
        end
        COUNT_READ: begin
          state <= COUNT_CAPTURE;
        end
        COUNT_CAPTURE: begin
          state <= COUNT_LOAD;
        end
        COUNT_LOAD: begin
          state <= op_apb ? COUNT_ANSWER : COUNT_SPLIT;
        end
        COUNT_SPLIT: begin
          state <= COUNT_ADD;
        end
        COUNT_ADD: begin
          ram_men <= 1'b1;
          ram_wen <= 1'b1;
          state <= COUNT_IDLE;
        end
        COUNT_ANSWER: begin
          state <= COUNT_IDLE;
        end
        default: begin
          state <= COUNT_IDLE;
        end
      endcase
    end
  end

  // Counters wrap in each half. The lower 16 bits of each sum are added one
  // cycle ahead of the upper 16, to keep every carry chain at 16 bits.
  logic [WIDTH-1:0] partial;
  logic [WORDS-1:0] partial_carry;

  for (genvar h = 0; h < WORDS; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (state == COUNT_SPLIT) begin
        {partial_carry[h], partial[32*h +: 16]} <= {1'b0, word[32*h +: 16]} + {1'b0, op_increment[32*h +: 16]};
        partial[32*h+16 +: 16] <= word[32*h+16 +: 16] + op_increment[32*h+16 +: 16];
      end
    end

    assign word_next[32*h +: 32] = {partial[32*h+16 +: 16] + {15'b0, partial_carry[h]}, partial[32*h +: 16]};
  end

  always_ff @(posedge clk) begin
    if (start_memory) begin
      op_apb <= 1'b1;
      ram_addr <= mem_addr;
    end else if (start_count) begin
      op_apb <= 1'b0;
      ram_addr <= pending_addr;
      op_increment <= pending_increment;
    end

    if (start_memory) begin
      ram_din <= {WORDS{mem_wdata}};
      if (WORDS == 1) begin
        ram_mask <= '1;
      end else begin
        ram_mask <= mem_upper ? {{32{1'b1}}, {(WIDTH - 32){1'b0}}} : {{(WIDTH - 32){1'b0}}, {32{1'b1}}};
      end
    end else if (state == COUNT_ADD) begin
      ram_din <= word_next;
      ram_mask <= '1;
    end

    // The read word goes straight into a flop at the macro's pins, since
    // the macro's clock-to-output leaves no time for a load enable.
    read_word <= ram_dout;
    if (load) begin
      word <= read_word;
    end
  end

  // APB answer
  assign mem_done = (state == COUNT_ANSWER);

  if (WORDS == 1) begin : g_narrow
    assign mem_rdata = word[31:0];
  end else begin : g_wide
    assign mem_rdata = mem_upper ? word[WIDTH-1 -: 32] : word[31:0];
  end

  assign idle = (state == COUNT_IDLE) && !pending;

endmodule

// Ingress dispatcher: policing, token bucket update and per-port credits
//
// One operation at a time owns the configuration and bucket memories: a
// descriptor, a scrub or an APB access. So two updates of one bucket never
// overlap, and an APB access always finds no update in flight. A descriptor
// reads both memories, runs the rate check, writes its bucket back and waits
// in the output stage for a credit of its port, or passes to the police
// register if it was policed. The scrub refreshes one bucket every 256
// cycles, in turn.
module dqm_dispatcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ingress_enable,
  input  logic        quiesce,
  input  logic [31:0] now,

  // Ingress
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_data,

  // Configuration memory
  output logic        cfg_men,
  output logic        cfg_wen,
  output logic        cfg_ren,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_din,
  output logic [31:0] cfg_mask,
  input  logic [31:0] cfg_dout,

  // Bucket memory
  output logic        bucket_men,
  output logic        bucket_wen,
  output logic        bucket_ren,
  output logic [7:0]  bucket_addr,
  output logic [63:0] bucket_din,
  output logic [63:0] bucket_mask,
  input  logic [63:0] bucket_dout,

  // APB windows: bit 0 configuration, bit 1 bucket
  input  logic [1:0]  mem_request,
  input  logic        mem_write,
  input  logic [7:0]  mem_addr,
  input  logic        mem_upper,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  // Enqueue and credit chains
  output logic        enq_valid,
  output logic [73:0] enq_data,
  input  logic [3:0]  credit_return,

  // Policing drops, {flow, handle}
  output logic        police_valid,
  input  logic        police_ready,
  output logic [23:0] police_data,

  // Admit counting
  output logic        admit_valid,
  input  logic        admit_ready,
  output logic [7:0]  admit_flow,
  output logic [15:0] admit_length,

  output logic        idle
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_UPDATE,
    ENGINE_READ,
    ENGINE_CAPTURE,
    ENGINE_LOAD,
    ENGINE_ANSWER
  } engine_state_t;

  engine_state_t engine_state;

  // Head descriptor
  logic        head_valid;
  logic [71:0] head;
  logic        take;

  // Output stage
  logic        out_valid;
  logic        out_admit;
  logic [1:0]  out_port;
  logic [71:0] out_descriptor;

  // Police register
  logic        police_load;
  logic        police_valid_next;

  // Operation in the engine
  logic        op_scrub;
  logic        op_bucket;
  logic [7:0]  op_flow;
  logic [31:0] op_now;
  logic [71:0] op_descriptor;

  // Port of the descriptor in the engine
  logic        op_port_known;

  // Memory read captures
  logic        cfg_capture;
  logic        bucket_capture;
  logic        cfg_load;
  logic        bucket_load;
  logic [31:0] cfg_read;
  logic [63:0] bucket_read;
  logic [31:0] cfg_word;
  logic [63:0] bucket_word;

  // Scrub
  logic [7:0]  scrub_timer;
  logic        scrub_due;
  logic [7:0]  scrub_flow;

  // Rate check
  logic        check_start;
  logic        check_done;
  logic        check_admit;
  logic [31:0] check_tokens;

  // Start decisions
  logic engine_free;
  logic start_memory;
  logic start_scrub;
  logic start_descriptor;

  assign engine_free = (engine_state == ENGINE_IDLE);
  assign start_memory = engine_free && (mem_request != 2'b00) && !quiesce;
  assign start_scrub = engine_free && !start_memory && scrub_due && !quiesce;
  assign start_descriptor = engine_free && !start_memory && !start_scrub && head_valid && !out_valid;

  // Engine
  // Synchronous reset, so that the SRAM enables change only at clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      cfg_men <= 1'b0;
      cfg_wen <= 1'b0;
      cfg_ren <= 1'b0;
      bucket_men <= 1'b0;
      bucket_wen <= 1'b0;
      bucket_ren <= 1'b0;
    end else begin
      cfg_men <= 1'b0;
      cfg_wen <= 1'b0;
      cfg_ren <= 1'b0;
      bucket_men <= 1'b0;
      bucket_wen <= 1'b0;
      bucket_ren <= 1'b0;

      case (engine_state)
        ENGINE_IDLE: begin
          if (start_memory) begin
            if (mem_request[0]) begin
              cfg_men <= 1'b1;
              cfg_wen <= mem_write;
              cfg_ren <= !mem_write;
            end else begin
              bucket_men <= 1'b1;
              bucket_wen <= mem_write;
              bucket_ren <= !mem_write;
            end
            engine_state <= mem_write ? ENGINE_ANSWER : ENGINE_READ;
          end else if (start_scrub || start_descriptor) begin
            cfg_men <= 1'b1;
            cfg_ren <= 1'b1;
            bucket_men <= 1'b1;
            bucket_ren <= 1'b1;
            engine_state <= ENGINE_UPDATE;
          end
        end
        ENGINE_UPDATE: begin
          if (check_done) begin
            bucket_men <= 1'b1;
            bucket_wen <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_READ: begin
          engine_state <= ENGINE_CAPTURE;
        end
        ENGINE_CAPTURE: begin
          engine_state <= ENGINE_LOAD;
        end
        ENGINE_LOAD: begin
          engine_state <= ENGINE_ANSWER;
        end
        ENGINE_ANSWER: begin
          engine_state <= ENGINE_IDLE;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Memory addresses and data
  always_ff @(posedge clk) begin
    if (start_memory) begin
      cfg_addr <= mem_addr;
      cfg_din <= mem_wdata;
      cfg_mask <= '1;
      bucket_addr <= mem_addr;
      bucket_din <= {mem_wdata, mem_wdata};
      bucket_mask <= mem_upper ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
    end else if (start_scrub) begin
      cfg_addr <= scrub_flow;
      bucket_addr <= scrub_flow;
    end else if (start_descriptor) begin
      cfg_addr <= head[71:64];
      bucket_addr <= head[71:64];
    end else if (engine_state == ENGINE_UPDATE && check_done) begin
      bucket_addr <= op_flow;
      bucket_din <= {check_tokens, op_now};
      bucket_mask <= '1;
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (start_memory) begin
      op_bucket <= !mem_request[0];
    end
    if (start_scrub) begin
      op_scrub <= 1'b1;
      op_flow <= scrub_flow;
      op_now <= now;
    end
    if (start_descriptor) begin
      op_scrub <= 1'b0;
      op_flow <= head[71:64];
      op_now <= now;
      op_descriptor <= head;
    end
  end

  // Read data straight into flops
  // The macros' clock-to-output leaves no time for a load enable, so the
  // read words are taken every cycle and held one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_capture <= 1'b0;
      bucket_capture <= 1'b0;
      cfg_load <= 1'b0;
      bucket_load <= 1'b0;
      check_start <= 1'b0;
    end else begin
      cfg_capture <= cfg_men && cfg_ren;
      bucket_capture <= bucket_men && bucket_ren;
      cfg_load <= cfg_capture;
      bucket_load <= bucket_capture;
      check_start <= bucket_load && (engine_state == ENGINE_UPDATE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_port_known <= 1'b0;
    end else if (start_scrub || start_descriptor) begin
      op_port_known <= 1'b0;
    end else if (cfg_load && (engine_state == ENGINE_UPDATE)) begin
      op_port_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cfg_read <= cfg_dout;
    bucket_read <= bucket_dout;
    if (cfg_load) begin
      cfg_word <= cfg_read;
    end
    if (bucket_load) begin
      bucket_word <= bucket_read;
    end
  end

  // APB answer
  assign mem_done = (engine_state == ENGINE_ANSWER);

  always_comb begin
    if (!op_bucket) begin
      mem_rdata = cfg_word;
    end else if (mem_upper) begin
      mem_rdata = bucket_word[63:32];
    end else begin
      mem_rdata = bucket_word[31:0];
    end
  end

  // Rate check
  dqm_rate_check u_rate_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (check_start),
    .scrub       (op_scrub),
    .now         (op_now),
    .enable      (cfg_word[31]),
    .rate        (cfg_word[28:16]),
    .burst       (cfg_word[15:0]),
    .bucket_word (bucket_word),
    .deadline    (op_descriptor[63:32]),
    .length      (op_descriptor[15:0]),
    .done        (check_done),
    .admit       (check_admit),
    .tokens      (check_tokens)
  );


  // Scrub schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_timer <= '0;
      scrub_due <= 1'b0;
      scrub_flow <= '0;
    end else begin
      scrub_timer <= scrub_timer + 8'd1;
      if (start_scrub) begin
        scrub_due <= 1'b0;
        scrub_flow <= scrub_flow + 8'd1;
      end else if (scrub_timer == 8'hFF) begin
        scrub_due <= 1'b1;
      end
    end
  end

  // Output stage
  logic       out_load;
  logic       out_leave;
  logic       out_valid_next;
  logic       out_admit_next;
  logic [1:0] out_port_next;
  logic       send;

  assign out_load = (engine_state == ENGINE_UPDATE) && check_done && !op_scrub;
  assign send = admit_valid && admit_ready;
  assign police_load = out_valid && !out_admit && (!police_valid || police_ready);
  assign out_leave = send || police_load;
  assign out_valid_next = out_load || (out_valid && !out_leave);
  assign out_admit_next = out_load ? check_admit : out_admit;
  assign out_port_next = out_load ? cfg_word[30:29] : out_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_admit <= check_admit;
      out_port <= cfg_word[30:29];
      out_descriptor <= op_descriptor;
    end
  end

  // Credits per port
  logic [3:0] credit_pulse;
  logic [2:0] credit_count [4];
  logic [2:0] credit_next [4];
  logic [3:0] credit_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= credit_return;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic spend;

    assign spend = send && (out_port == 2'(p));
    assign credit_available[p] = (credit_count[p] != 3'd0);

    always_comb begin
      credit_next[p] = credit_count[p];
      if (credit_pulse[p] && !spend) begin
        credit_next[p] = credit_count[p] + 3'd1;
      end else if (spend && !credit_pulse[p]) begin
        credit_next[p] = credit_count[p] - 3'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_count[p] <= '0;
      end else begin
        credit_count[p] <= credit_next[p];
      end
    end
  end

  // Ingress register
  // The next descriptor is taken only once the one ahead is sure to leave the
  // output stage at once: the police register is empty and every port has a
  // credit, or, failing that, its own port has one once its configuration
  // word is read. Nothing spends a credit or fills the police register while
  // a descriptor is in the engine, so this holds until it leaves. Taken
  // earlier, a descriptor could wait behind one that a low drop_ready or a
  // stalled drop chain holds, past its placement bound.
  logic head_valid_next;
  logic out_wait_next;
  logic every_port_credit;
  logic engine_unsure;

  assign take = in_valid && in_ready;
  assign head_valid_next = take || (head_valid && !start_descriptor);
  assign out_wait_next = out_valid_next && (out_admit_next ? (credit_next[out_port_next] == 3'd0) : police_valid_next);
  assign every_port_credit = &credit_available;
  assign engine_unsure = (start_descriptor && (police_valid || !every_port_credit)) ||
                         ((engine_state == ENGINE_UPDATE) && !op_scrub && !check_done &&
                          (police_valid || !(every_port_credit || (op_port_known && credit_available[cfg_word[30:29]]))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      in_ready <= ingress_enable && !quiesce && !head_valid_next && !out_wait_next && !engine_unsure;
      head_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= in_data;
    end
  end

  // Police register
  assign police_valid_next = police_load || (police_valid && !police_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      police_valid <= 1'b0;
    end else begin
      police_valid <= police_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (police_load) begin
      police_data <= {out_descriptor[71:64], out_descriptor[31:16]};
    end
  end

  // Output stage handshakes
  assign admit_valid = out_valid && out_admit && credit_available[out_port];
  assign admit_flow = out_descriptor[71:64];
  assign admit_length = out_descriptor[15:0];

  // Enqueue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      enq_data <= {out_port, out_descriptor};
    end
  end

  assign idle = engine_free && !head_valid && !in_ready && !out_valid && !police_valid && !enq_valid;

endmodule

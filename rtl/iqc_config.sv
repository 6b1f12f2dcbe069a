// Configuration packets, control registers, counters and read responses.
module iqc_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cfg_valid,
  input  logic [47:0]     cfg_word,
  input  logic [4:0]      link_errors,
  input  logic [4:0]      fit_events,
  input  logic [1:0]      corr_sat,
  input  logic            fit_idle,
  input  logic            init_done,
  input  logic            mem_free,
  output logic            fit_enable,
  output logic [3:0]      k_cfg,
  output logic [15:0]     floor_cfg,
  output logic            mem_req,
  output logic            mem_lane,
  output logic            mem_we,
  output logic            mem_bank,
  output logic [1:0]      mem_role,
  output logic [8:0]      mem_addr,
  output logic [63:0]     mem_wdata,
  input  logic [1:0][63:0] mem_rdata,
  output logic            dc_rsp_valid,
  output logic            dc_rsp_last,
  output logic [15:0]     dc_rsp_data
);

  localparam int DEPTH    = 4;
  localparam int COUNTERS = 14;

  typedef enum logic [1:0] {
    REG_WRITE,
    REG_READ,
    MEM_WRITE,
    MEM_READ
  } kind_t;

  typedef enum logic [1:0] {
    EXECUTE,    // head packet runs when it can
    READ_WAIT,  // macro samples the read
    READ_DATA,  // read data at the macro pins
    RESPOND     // remaining response words
  } step_t;

  // Counter order: FIT_DONE to FIT_SAT_SKEW, ERR_EARLY to ERR_NO_SOP, ERR_OVERFLOW, ERR_PACKET, CORR_SAT0,
  // CORR_SAT1. The correction counters came after release 1.0 and take the last places, so that every counter
  // of that release keeps its register names.
  localparam logic [COUNTERS-1:0][7:0] COUNTER_INDEX = {
    8'h0E, 8'h0D,
    8'h16, 8'h15, 8'h14, 8'h13, 8'h12, 8'h11, 8'h10,
    8'h0C, 8'h0B, 8'h0A, 8'h09, 8'h08
  };

  // CORR_SAT0 and CORR_SAT1 also clear when a read of them executes
  localparam logic [COUNTERS-1:0] CLEAR_ON_READ = {2'b11, 12'd0};

  logic        held_clk;
  logic        held;          // first word of a memory write waits for its second
  logic [3:0]  held_macro;
  logic [8:0]  held_addr;
  logic [15:0] held_data;

  logic [3:0]  opcode;
  logic        finished;      // a packet is complete or has lost its second word
  logic        malformed;
  kind_t       new_kind;
  logic [7:0]  new_target;    // register index, or macro in [3:0]
  logic [8:0]  new_addr;
  logic [63:0] new_data;
  logic        full;
  logic        push;
  logic        overflow;
  logic        packet_error;

  kind_t       queue_kind   [DEPTH];
  logic [7:0]  queue_target [DEPTH];
  logic [8:0]  queue_addr   [DEPTH];
  logic [63:0] queue_data   [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [DEPTH-1:0] entry_clk;

  kind_t       head_kind;
  logic [7:0]  head_target;
  logic [8:0]  head_addr;
  logic [63:0] head_data;

  step_t       step;
  logic        pop;
  logic        control_clk;
  logic        reg_write;
  logic        reg_read;
  logic        mem_go;
  logic [31:0] read_value;
  logic [63:0] read_data;
  logic        load_first;
  logic [15:0] first_word;
  logic        response_clk;
  logic [47:0] response;      // words still to send, next in [15:0]
  logic [1:0]  pending;

  logic [15:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_read_clear;
  logic [COUNTERS-1:0] counter_clk;

  // PACKET ASSEMBLY
  assign opcode = cfg_word[47:44];

  always_comb begin
    finished   = 1'b0;
    malformed  = 1'b0;
    new_kind   = REG_WRITE;
    new_target = cfg_word[39:32];
    new_addr   = cfg_word[24:16];
    new_data   = {held_data, cfg_word};
    if (held) begin
      finished   = 1'b1;
      malformed  = ~cfg_valid | (held_macro[1:0] == 2'd3);
      new_kind   = MEM_WRITE;
      new_target = {4'd0, held_macro};
      new_addr   = held_addr;
    end else if (cfg_valid) begin
      case (opcode)
        4'h1: begin
          finished = 1'b1;
          new_kind = REG_WRITE;
        end
        4'h2: begin
          finished = 1'b1;
          new_kind = REG_READ;
        end
        4'h3: begin
          finished = 1'b0;
        end
        4'h4: begin
          finished   = 1'b1;
          malformed  = cfg_word[41:40] == 2'd3;
          new_kind   = MEM_READ;
          new_target = {4'd0, cfg_word[43:40]};
        end
        default: begin
          finished  = 1'b1;
          malformed = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= ~held & cfg_valid & (opcode == 4'h3);
    end
  end

  iqc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (~held & cfg_valid),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_macro <= cfg_word[43:40];
    held_addr  <= cfg_word[24:16];
    held_data  <= cfg_word[15:0];
  end

  // QUEUE
  // Occupancy is taken at the start of the cycle, so a packet that completes
  // in the cycle in which the head leaves still finds the queue full.
  assign full         = count[2];
  assign push         = finished & ~malformed & ~full;
  assign overflow     = finished & ~malformed & full;
  assign packet_error = finished & malformed;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    iqc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (tail == entry[1:0])),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    kind_t       kind;
    logic [7:0]  target;
    logic [8:0]  addr;
    logic [63:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      kind   <= new_kind;
      target <= new_target;
      addr   <= new_addr;
      data   <= new_data;
    end

    assign queue_kind[entry]   = kind;
    assign queue_target[entry] = target;
    assign queue_addr[entry]   = addr;
    assign queue_data[entry]   = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_kind   = queue_kind[head];
  assign head_target = queue_target[head];
  assign head_addr   = queue_addr[head];
  assign head_data   = queue_data[head];

  // EXECUTION
  always_comb begin
    pop       = 1'b0;
    reg_write = 1'b0;
    reg_read  = 1'b0;
    mem_go    = 1'b0;
    case (step)
      EXECUTE: begin
        if (count != 3'd0) begin
          case (head_kind)
            REG_WRITE: begin
              reg_write = 1'b1;
              pop       = 1'b1;
            end
            REG_READ: begin
              reg_read = 1'b1;
            end
            MEM_WRITE: begin
              mem_go = mem_free;
              pop    = mem_free;
            end
            MEM_READ: begin
              mem_go = mem_free;
            end
          endcase
        end
      end
      RESPOND: begin
        pop = pending == 2'd1;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= EXECUTE;
    end else begin
      case (step)
        EXECUTE: begin
          if (reg_read) begin
            step <= RESPOND;
          end else if (mem_go & (head_kind == MEM_READ)) begin
            step <= READ_WAIT;
          end
        end
        READ_WAIT: step <= READ_DATA;
        READ_DATA: step <= RESPOND;
        RESPOND: begin
          if (pending == 2'd1) begin
            step <= EXECUTE;
          end
        end
      endcase
    end
  end

  // MEMORY REQUEST
  // Every field is held at 0 outside a request, so the lanes can merge their requesters by OR.
  assign mem_req   = mem_go;
  assign mem_lane  = mem_go & head_target[3];
  assign mem_bank  = mem_go & head_target[2];
  assign mem_role  = {2{mem_go}} & head_target[1:0];
  assign mem_we    = mem_go & (head_kind == MEM_WRITE);
  assign mem_addr  = {9{mem_go}} & head_addr;
  assign mem_wdata = {64{mem_go}} & head_data;

  // CONTROL REGISTERS
  // Gates in front of registers with a reset also open during reset. A simulator that starts with the
  // synchronized reset already low sees no falling edge, and would otherwise never load the reset values.
  iqc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reg_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_enable <= 1'b0;
      k_cfg      <= 4'd4;
      floor_cfg  <= 16'd64;
    end else begin
      case (head_target)
        8'h00: fit_enable <= head_data[0];
        8'h01: begin
          if (head_data[3:0] < 4'd2) begin
            k_cfg <= 4'd2;
          end else if (head_data[3:0] > 4'd8) begin
            k_cfg <= 4'd8;
          end else begin
            k_cfg <= head_data[3:0];
          end
        end
        8'h02: floor_cfg <= (head_data[15:0] == 16'd0) ? 16'd1 : head_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // EVENT COUNTERS
  assign counter_event = {corr_sat, packet_error, overflow, link_errors, fit_events};

  for (genvar j = 0; j < COUNTERS; j++) begin : g_counter
    assign counter_clear[j]      = reg_write & (head_target == COUNTER_INDEX[j]);
    assign counter_read_clear[j] = reg_read & (head_target == COUNTER_INDEX[j]) & CLEAR_ON_READ[j];

    iqc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_clear[j] | counter_read_clear[j] | counter_event[j] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (counter_clk[j])
    );

    logic [15:0] value;

    always_ff @(posedge counter_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear[j]) begin
        value <= '0;
      end else if (counter_read_clear[j]) begin
        value <= {15'd0, counter_event[j]};
      end else if (counter_event[j] & ~(&value)) begin
        value <= value + 16'd1;
      end
    end

    assign counter[j] = value;
  end

  // REGISTER READ
  always_comb begin
    read_value = '0;
    case (head_target)
      8'h00: read_value[0]    = fit_enable;
      8'h01: read_value[3:0]  = k_cfg;
      8'h02: read_value[15:0] = floor_cfg;
      8'h03: read_value[1:0]  = {fit_idle, init_done};
      default: begin
        for (int j = 0; j < COUNTERS; j++) begin
          if (head_target == COUNTER_INDEX[j]) begin
            read_value[15:0] = counter[j];
          end
        end
      end
    endcase
  end

  // RESPONSES
  assign read_data  = mem_rdata[head_target[3]];
  assign load_first = reg_read | (step == READ_DATA);
  assign first_word = reg_read ? read_value[15:0] : read_data[15:0];

  iqc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (reg_read | (step == READ_DATA) | (step == RESPOND)),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reg_read) begin
      response <= {32'd0, read_value[31:16]};
    end else if (step == READ_DATA) begin
      response <= read_data[63:16];
    end else if (step == RESPOND) begin
      response <= response >> 16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      dc_rsp_valid <= 1'b0;
      dc_rsp_last  <= 1'b0;
      dc_rsp_data  <= '0;
    end else begin
      if (reg_read) begin
        pending <= 2'd1;
      end else if (step == READ_DATA) begin
        pending <= 2'd3;
      end else if (step == RESPOND) begin
        pending <= pending - 2'd1;
      end

      if (load_first) begin
        dc_rsp_valid <= 1'b1;
        dc_rsp_last  <= 1'b0;
        dc_rsp_data  <= first_word;
      end else if (step == RESPOND) begin
        dc_rsp_valid <= 1'b1;
        dc_rsp_last  <= pending == 2'd1;
        dc_rsp_data  <= response[15:0];
      end else begin
        dc_rsp_valid <= 1'b0;
        dc_rsp_last  <= 1'b0;
        dc_rsp_data  <= '0;
      end
    end
  end

  // CHECKS
  // Each check fails only on a known violation, so the unknown state before the first reset passes.
  assert property (@(posedge clk) (count > 3'd4) !== 1'b1);
  assert property (@(posedge clk) (mem_req & ~mem_free) !== 1'b1);
  assert property (@(posedge clk) (pop & (count == 3'd0)) !== 1'b1);
  assert property (@(posedge clk) ((step == RESPOND) & (pending == 2'd0)) !== 1'b1);

endmodule

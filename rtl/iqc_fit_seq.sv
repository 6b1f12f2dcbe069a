// Fit engine sequencer: a modulo schedule table run for up to four bins at once.
module iqc_fit_seq
  import iqc_fit_pkg::*;
#(
  parameter int RF_ENTRIES = 96
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic            start_lane,
  input  logic [9:0]      start_pair,
  output logic            active,
  output logic            load_enable,
  output logic [3:0]      load_source,
  output logic [6:0]      load_address,
  output logic [1:0]      mul_issue,
  output logic [1:0][3:0] mul_operation,
  output logic [1:0][6:0] mul_address_a,
  output logic [1:0][6:0] mul_address_b,
  output logic [1:0][6:0] mul_target,
  output logic            add_issue,
  output logic [2:0]      add_operation,
  output logic [1:0]      add_slot,
  output logic [6:0]      add_address_a,
  output logic [6:0]      add_address_b,
  output logic [6:0]      add_target,
  output logic            store_enable,
  output logic            store_last,
  output logic [6:0]      store_address,
  output logic [1:0]      store_slot,
  output logic            store_lane,
  output logic [9:0]      store_pair
);

  localparam int WINDOWS  = RF_ENTRIES / 16;
  localparam int SLOTS    = 4;
  localparam int LAST     = 46;          // store of the coefficient word
  localparam int INTERVAL = 12;

  typedef struct packed {
    logic       valid;
    logic [3:0] source;
    logic [3:0] entry;
  } load_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] operation;
    logic [3:0] a;
    logic [3:0] b;
    logic [3:0] target;
  } mul_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] operation;
    logic [3:0] a;
    logic [3:0] b;
    logic [3:0] target;
  } add_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [3:0] entry;
  } store_t;

  typedef struct packed {
    load_t      load;
    mul_t [1:0] mul;
    add_t       add;
    store_t     store;
  } row_t;

  typedef struct packed {
    logic            load;
    logic [3:0]      load_source;
    logic [6:0]      load_address;
    logic [1:0]      mul;
    logic [1:0][3:0] mul_operation;
    logic [1:0][6:0] mul_a;
    logic [1:0][6:0] mul_b;
    logic [1:0][6:0] mul_target;
    logic            add;
    logic [2:0]      add_operation;
    logic [1:0]      add_slot;
    logic [6:0]      add_a;
    logic [6:0]      add_b;
    logic [6:0]      add_target;
    logic            store;
    logic            store_last;
    logic [6:0]      store_address;
    logic [1:0]      store_slot;
    logic            store_lane;
    logic [9:0]      store_pair;
  } control_t;

  logic [SLOTS-1:0]      busy;
  logic [SLOTS-1:0][5:0] step;
  logic [SLOTS-1:0][2:0] window;
  logic [SLOTS-1:0]      lane;
  logic [SLOTS-1:0][9:0] pair;
  logic [SLOTS-1:0]      slot_clk;
  logic [1:0]            next_slot;
  logic [2:0]            next_window;
  logic [SLOTS-1:0]      continuing;
  logic [SLOTS-1:0]      starting;
  control_t [SLOTS-1:0]  placed;
  control_t              merged;
  logic                  load_clk;
  logic [1:0]            mul_clk;
  logic                  add_clk;
  logic                  store_clk;
  logic [SLOTS-1:0]      load_users;
  logic [SLOTS-1:0]      mul0_users;
  logic [SLOTS-1:0]      mul1_users;
  logic [SLOTS-1:0]      add_users;
  logic [SLOTS-1:0]      store_users;
  logic                  clash;
  logic                  misaligned;

  function automatic load_t load_op(input logic [3:0] source, input logic [3:0] entry);
    load_op.valid  = 1'b1;
    load_op.source = source;
    load_op.entry  = entry;
  endfunction

  function automatic mul_t mul_op(input logic [3:0] operation, input logic [3:0] a,
                                  input logic [3:0] b, input logic [3:0] target);
    mul_op.valid     = 1'b1;
    mul_op.operation = operation;
    mul_op.a         = a;
    mul_op.b         = b;
    mul_op.target    = target;
  endfunction

  function automatic add_t add_op(input logic [2:0] operation, input logic [3:0] a,
                                  input logic [3:0] b, input logic [3:0] target);
    add_op.valid     = 1'b1;
    add_op.operation = operation;
    add_op.a         = a;
    add_op.b         = b;
    add_op.target    = target;
  endfunction

  function automatic store_t store_op(input logic last, input logic [3:0] entry);
    store_op.valid = 1'b1;
    store_op.last  = last;
    store_op.entry = entry;
  endfunction

  function automatic logic shared(input logic [SLOTS-1:0] users);
    return (users & (users - 1'b1)) != '0;
  endfunction

  // SCHEDULE
  // One row per step of a bin, with entries relative to the bin's window of 16 and operations
  // written as (operation, a, b, target). Step 0 has no row, because the captured record then
  // moves to the load stage. Every unit, the load port and the store port appear at most once in
  // each step class modulo 12, so bins started 12 cycles apart never meet on a unit. A multiplier
  // result is written 3 steps after its issue, a subtraction or scale 1 step after, and the other
  // adder results 2 steps after. Each result can be read in the step in which it is written.
  function automatic row_t schedule_row(input logic [5:0] position);
    row_t row;
    row = '0;
    case (position)
      6'd1: begin
        row.load   = load_op(LOAD_POW_II,      4'd0);
      end
      6'd2: begin
        row.load   = load_op(LOAD_MEAN_Q,      4'd1);
      end
      6'd3: begin
        row.load   = load_op(LOAD_MEAN_I,      4'd2);
        row.mul[0] = mul_op(MUL_SHIFT_8,       4'd2,  4'd1,  4'd6);
        row.mul[1] = mul_op(MUL_SQUARE_SUB,    4'd2,  4'd0,  4'd7);
      end
      6'd4: begin
        row.load   = load_op(LOAD_POW_QQ,      4'd3);
        row.mul[0] = mul_op(MUL_SQUARE_SUB,    4'd1,  4'd3,  4'd9);
      end
      6'd5: begin
        row.load   = load_op(LOAD_OFFSETS,     4'd4);
      end
      6'd6: begin
        row.load   = load_op(LOAD_POW_IQ,      4'd5);
        row.add    = add_op(ADD_SUB,           4'd5,  4'd6,  4'd8);
      end
      6'd7: begin
        row.add    = add_op(ADD_NORMALIZE,     4'd7,  4'd9, 4'd11);
      end
      6'd8: begin
        row.load   = load_op(LOAD_FLOOR,      4'd10);
        row.mul[0] = mul_op(MUL_SHIFT_17,      4'd8, 4'd11, 4'd12);
      end
      6'd9: begin
        row.mul[0] = mul_op(MUL_SHIFT_17,      4'd7, 4'd11, 4'd13);
        row.mul[1] = mul_op(MUL_SHIFT_17,      4'd9, 4'd11, 4'd14);
      end
      6'd12: begin
        row.mul[0] = mul_op(MUL_SHIFT_0,      4'd13, 4'd14, 4'd15);
        row.mul[1] = mul_op(MUL_SHIFT_0,      4'd12, 4'd12,  4'd0);
      end
      6'd15: begin
        row.add    = add_op(ADD_SUB,          4'd15,  4'd0,  4'd2);
      end
      6'd16: begin
        row.add    = add_op(ADD_DET_NORM,      4'd2,  4'd0,  4'd1);
      end
      6'd19: begin
        row.load   = load_op(LOAD_RSQ_SQUARE,  4'd3);
        row.mul[0] = mul_op(MUL_RSQ_STEP,      4'd1,  4'd3,  4'd6);
      end
      6'd21: begin
        row.load   = load_op(LOAD_RSQ,         4'd5);
      end
      6'd22: begin
        row.mul[0] = mul_op(MUL_SHIFT_29,      4'd5,  4'd6,  4'd9);
        row.add    = add_op(ADD_VAR_NORM,     4'd13,  4'd0,  4'd8);
      end
      6'd23: begin
        row.mul[0] = mul_op(MUL_SHIFT_0,      4'd10, 4'd13, 4'd11);
      end
      6'd24: begin
        row.load   = load_op(LOAD_RCP,         4'd7);
      end
      6'd25: begin
        row.mul[0] = mul_op(MUL_SHIFT_30,      4'd9,  4'd9, 4'd14);
      end
      6'd26: begin
        row.mul[0] = mul_op(MUL_RCP_STEP,      4'd8,  4'd7,  4'd0);
      end
      6'd28: begin
        row.mul[1] = mul_op(MUL_RSQ_STEP,      4'd1, 4'd14, 4'd15);
      end
      6'd29: begin
        row.mul[0] = mul_op(MUL_SHIFT_29,      4'd7,  4'd0,  4'd3);
      end
      6'd31: begin
        row.mul[1] = mul_op(MUL_SHIFT_29,      4'd9, 4'd15,  4'd5);
      end
      6'd32: begin
        row.mul[1] = mul_op(MUL_RCP_STEP,      4'd8,  4'd3,  4'd6);
      end
      6'd34: begin
        row.mul[1] = mul_op(MUL_SHIFT_15,     4'd13,  4'd5, 4'd10);
      end
      6'd35: begin
        row.mul[1] = mul_op(MUL_SHIFT_29,      4'd3,  4'd6,  4'd1);
        row.add    = add_op(ADD_FLOOR,         4'd2, 4'd11,  4'd0);
      end
      6'd37: begin
        row.add    = add_op(ADD_GAIN,         4'd10,  4'd0, 4'd14);
      end
      6'd38: begin
        row.mul[1] = mul_op(MUL_SHIFT_14,     4'd12,  4'd1,  4'd0);
      end
      6'd41: begin
        row.mul[1] = mul_op(MUL_SHIFT_15,      4'd0, 4'd14,  4'd7);
      end
      6'd44: begin
        row.add    = add_op(ADD_SKEW,          4'd7, 4'd14,  4'd9);
      end
      6'd45: begin
        row.store  = store_op(1'b0,  4'd4);
      end
      6'd46: begin
        row.store  = store_op(1'b1,  4'd9);
      end
      default: begin
      end
    endcase
    return row;
  endfunction

  function automatic control_t place(input row_t row, input logic [2:0] base,
                                     input logic [1:0] slot, input logic bin_lane,
                                     input logic [9:0] bin_pair);
    control_t result;
    result = '0;
    if (row.load.valid) begin
      result.load         = 1'b1;
      result.load_source  = row.load.source;
      result.load_address = {base, row.load.entry};
    end
    for (int unit = 0; unit < 2; unit++) begin
      if (row.mul[unit].valid) begin
        result.mul[unit]           = 1'b1;
        result.mul_operation[unit] = row.mul[unit].operation;
        result.mul_a[unit]         = {base, row.mul[unit].a};
        result.mul_b[unit]         = {base, row.mul[unit].b};
        result.mul_target[unit]    = {base, row.mul[unit].target};
      end
    end
    if (row.add.valid) begin
      result.add           = 1'b1;
      result.add_operation = row.add.operation;
      result.add_slot      = slot;
      result.add_a         = {base, row.add.a};
      result.add_b         = {base, row.add.b};
      result.add_target    = {base, row.add.target};
    end
    if (row.store.valid) begin
      result.store         = 1'b1;
      result.store_last    = row.store.last;
      result.store_address = {base, row.store.entry};
      result.store_slot    = slot;
      result.store_lane    = bin_lane;
      result.store_pair    = bin_pair;
    end
    return result;
  endfunction

  // SLOTS
  // Bin j takes slot j mod 4 and window j mod (RF_ENTRIES / 16).
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      continuing[slot] = busy[slot] && (step[slot] != 6'(LAST));
      starting[slot]   = start && (next_slot == 2'(slot));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= '0;
      step        <= '0;
      next_slot   <= '0;
      next_window <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (starting[slot]) begin
          busy[slot] <= 1'b1;
          step[slot] <= 6'd0;
        end else begin
          busy[slot] <= continuing[slot];
          step[slot] <= continuing[slot] ? step[slot] + 6'd1 : step[slot];
        end
      end
      if (start) begin
        next_slot   <= next_slot + 2'd1;
        next_window <= (next_window == 3'(WINDOWS - 1)) ? 3'd0 : next_window + 3'd1;
      end
    end
  end

  // BIN OF EACH SLOT
  // Gates in front of registers with a reset also open during reset, for a simulator that sees no
  // falling reset edge.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    iqc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (starting[slot] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    logic [2:0] bin_window;
    logic       bin_lane;
    logic [9:0] bin_pair;

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        bin_window <= '0;
        bin_lane   <= 1'b0;
        bin_pair   <= '0;
      end else begin
        bin_window <= next_window;
        bin_lane   <= start_lane;
        bin_pair   <= start_pair;
      end
    end

    assign window[slot] = bin_window;
    assign lane[slot]   = bin_lane;
    assign pair[slot]   = bin_pair;
  end

  // CONTROL FOR THE NEXT CYCLE
  // The registered control drives the register file's read addresses, so the read path starts
  // at a flip-flop.
  always_comb begin
    merged = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (continuing[slot]) begin
        placed[slot] = place(schedule_row(step[slot] + 6'd1), window[slot], 2'(slot), lane[slot],
                             pair[slot]);
      end else begin
        placed[slot] = '0;
      end
      merged = merged | placed[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable  <= 1'b0;
      mul_issue    <= '0;
      add_issue    <= 1'b0;
      store_enable <= 1'b0;
    end else begin
      load_enable  <= merged.load;
      mul_issue    <= merged.mul;
      add_issue    <= merged.add;
      store_enable <= merged.store;
    end
  end

  // HELD FIELDS
  // A unit's fields change only with an operation for it, so an idle port keeps its read address
  // and the register file's read path stays still. No unit takes a field without its valid bit.
  iqc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (merged.load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_source  <= '0;
      load_address <= '0;
    end else begin
      load_source  <= merged.load_source;
      load_address <= merged.load_address;
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_mul
    iqc_clock_gate u_mul_gate (
      .clk         (clk),
      .enable      (merged.mul[unit] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (mul_clk[unit])
    );

    logic [3:0] operation;
    logic [6:0] address_a;
    logic [6:0] address_b;
    logic [6:0] target;

    always_ff @(posedge mul_clk[unit] or negedge rst_n) begin
      if (!rst_n) begin
        operation <= '0;
        address_a <= '0;
        address_b <= '0;
        target    <= '0;
      end else begin
        operation <= merged.mul_operation[unit];
        address_a <= merged.mul_a[unit];
        address_b <= merged.mul_b[unit];
        target    <= merged.mul_target[unit];
      end
    end

    assign mul_operation[unit] = operation;
    assign mul_address_a[unit] = address_a;
    assign mul_address_b[unit] = address_b;
    assign mul_target[unit]    = target;
  end

  iqc_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (merged.add | ~rst_n),
    .test_enable (scan_en),
    .gclk        (add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_operation <= '0;
      add_slot      <= '0;
      add_address_a <= '0;
      add_address_b <= '0;
      add_target    <= '0;
    end else begin
      add_operation <= merged.add_operation;
      add_slot      <= merged.add_slot;
      add_address_a <= merged.add_a;
      add_address_b <= merged.add_b;
      add_target    <= merged.add_target;
    end
  end

  iqc_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (merged.store | ~rst_n),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_last    <= 1'b0;
      store_address <= '0;
      store_slot    <= '0;
      store_lane    <= 1'b0;
      store_pair    <= '0;
    end else begin
      store_last    <= merged.store_last;
      store_address <= merged.store_address;
      store_slot    <= merged.store_slot;
      store_lane    <= merged.store_lane;
      store_pair    <= merged.store_pair;
    end
  end

  assign active = |busy;

  // CHECKS
  // Each unit serves at most one bin per cycle, a bin starts only in a free slot and in step with
  // the bins in flight, and only whole windows of 16 entries are used.
  always_comb begin
    misaligned = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_users[slot]  = placed[slot].load;
      mul0_users[slot]  = placed[slot].mul[0];
      mul1_users[slot]  = placed[slot].mul[1];
      add_users[slot]   = placed[slot].add;
      store_users[slot] = placed[slot].store;
      if (start && continuing[slot] && (((step[slot] + 6'd1) % 6'(INTERVAL)) != 6'd0)) begin
        misaligned = 1'b1;
      end
    end
  end

  assign clash = shared(load_users) | shared(mul0_users) | shared(mul1_users) | shared(add_users)
               | shared(store_users);

  assert property (@(posedge clk) clash !== 1'b1);
  assert property (@(posedge clk) misaligned !== 1'b1);
  assert property (@(posedge clk) (start & continuing[next_slot]) !== 1'b1);
  assert property (@(posedge clk)
    ((RF_ENTRIES % 16 == 0) && (RF_ENTRIES >= 32) && (RF_ENTRIES <= 128)) !== 1'b0);

endmodule

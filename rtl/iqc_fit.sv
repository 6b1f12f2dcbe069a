// Fit engine: derives each bin's offsets, skew and gain from its moments.
module iqc_fit
  import iqc_fit_pkg::*;
#(
  parameter int RF_ENTRIES = 96
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic [15:0]       floor_cfg,
  input  logic [1:0]        wb_valid,
  input  logic [1:0]        wb_sop,
  input  logic [1:0][9:0]   wb_pair,
  input  logic [1:0][3:0]   wb_k,
  input  logic [1:0][127:0] wb_rec,
  output logic [1:0]        wb_open,
  output logic [1:0]        fit_req,
  output logic [1:0]        fit_bank,
  output logic [1:0][8:0]   fit_addr,
  output logic [1:0][47:0]  fit_coef,
  input  logic [1:0]        fit_ack,
  output logic [4:0]        events,
  output logic              idle
);

  // Register file ports
  localparam int WRITE_MUL0  = 0;
  localparam int WRITE_MUL1  = 1;
  localparam int WRITE_ADD   = 2;
  localparam int WRITE_LOAD  = 3;
  localparam int READ_MUL0_A = 0;
  localparam int READ_MUL0_B = 1;
  localparam int READ_MUL1_A = 2;
  localparam int READ_MUL1_B = 3;
  localparam int READ_ADD_A  = 4;
  localparam int READ_ADD_B  = 5;
  localparam int READ_STORE  = 6;

  logic             start;
  logic             start_lane;
  logic [9:0]       start_pair;
  logic [31:0]      mean_i;
  logic [31:0]      mean_q;
  logic [31:0]      pow_ii;
  logic [31:0]      pow_qq;
  logic [31:0]      pow_iq;
  logic [15:0]      floor_value;
  logic [23:0]      offsets;

  logic             active;
  logic             datapath_clk;
  logic             load_enable;
  logic [3:0]       load_source;
  logic [6:0]       load_address;
  logic [31:0]      load_data;
  logic [1:0]       mul_issue;
  logic [1:0][3:0]  mul_operation;
  logic [1:0][6:0]  mul_address_a;
  logic [1:0][6:0]  mul_address_b;
  logic [1:0][6:0]  mul_target;
  logic             add_issue;
  logic [2:0]       add_operation;
  logic [1:0]       add_slot;
  logic [6:0]       add_address_a;
  logic [6:0]       add_address_b;
  logic [6:0]       add_target;
  logic             store_enable;
  logic             store_last;
  logic [6:0]       store_address;
  logic [1:0]       store_slot;
  logic             store_lane;
  logic [9:0]       store_pair;
  logic             store_staged;

  logic [3:0]       write_enable;
  logic [3:0][6:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [6:0][6:0]  read_address;
  logic [6:0][31:0] read_data;

  logic [5:0]       rsq_index;
  logic [5:0]       rcp_index;
  logic [31:0]      rsq_seed;
  logic [31:0]      rsq_square;
  logic [31:0]      rcp_seed;
  logic [3:0]       floor_guard;
  logic [3:0]       residual_guard;
  logic [3:0]       gain_saturated;
  logic             write_clash;

  // CAPTURE
  iqc_fit_capture #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .floor_cfg   (floor_cfg),
    .wb_valid    (wb_valid),
    .wb_sop      (wb_sop),
    .wb_pair     (wb_pair),
    .wb_k        (wb_k),
    .wb_rec      (wb_rec),
    .wb_open     (wb_open),
    .start       (start),
    .start_lane  (start_lane),
    .start_pair  (start_pair),
    .mean_i      (mean_i),
    .mean_q      (mean_q),
    .pow_ii      (pow_ii),
    .pow_qq      (pow_qq),
    .pow_iq      (pow_iq),
    .floor_value (floor_value),
    .offsets     (offsets)
  );

  // SEQUENCER
  iqc_fit_seq #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .start_lane    (start_lane),
    .start_pair    (start_pair),
    .active        (active),
    .load_enable   (load_enable),
    .load_source   (load_source),
    .load_address  (load_address),
    .mul_issue     (mul_issue),
    .mul_operation (mul_operation),
    .mul_address_a (mul_address_a),
    .mul_address_b (mul_address_b),
    .mul_target    (mul_target),
    .add_issue     (add_issue),
    .add_operation (add_operation),
    .add_slot      (add_slot),
    .add_address_a (add_address_a),
    .add_address_b (add_address_b),
    .add_target    (add_target),
    .store_enable  (store_enable),
    .store_last    (store_last),
    .store_address (store_address),
    .store_slot    (store_slot),
    .store_lane    (store_lane),
    .store_pair    (store_pair)
  );

  // DATAPATH CLOCK
  // The units and their pipeline registers stop while no bin is in flight. The units' stage gates take clk and
  // fold active into their enables instead of gating this clock again: a gate behind a gate made those
  // registers the deepest sinks of the tree, and the tree builder took every register 0.3 ns later to match.
  iqc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // LOAD PORT
  iqc_fit_seeds u_seeds (
    .rsq_index  (rsq_index),
    .rcp_index  (rcp_index),
    .rsq_seed   (rsq_seed),
    .rsq_square (rsq_square),
    .rcp_seed   (rcp_seed)
  );

  always_comb begin
    case (load_source)
      LOAD_MEAN_I:     load_data = mean_i;
      LOAD_MEAN_Q:     load_data = mean_q;
      LOAD_POW_II:     load_data = pow_ii;
      LOAD_POW_QQ:     load_data = pow_qq;
      LOAD_POW_IQ:     load_data = pow_iq;
      LOAD_FLOOR:      load_data = {16'd0, floor_value};
      LOAD_OFFSETS:    load_data = {8'd0, offsets};
      LOAD_RSQ_SQUARE: load_data = rsq_square;
      LOAD_RSQ:        load_data = rsq_seed;
      LOAD_RCP:        load_data = rcp_seed;
      default:         load_data = '0;
    endcase
  end

  assign write_enable[WRITE_LOAD]  = load_enable;
  assign write_address[WRITE_LOAD] = load_address;
  assign write_data[WRITE_LOAD]    = load_data;

  // REGISTER FILE
  assign read_address[READ_MUL0_A] = mul_address_a[0];
  assign read_address[READ_MUL0_B] = mul_address_b[0];
  assign read_address[READ_MUL1_A] = mul_address_a[1];
  assign read_address[READ_MUL1_B] = mul_address_b[1];
  assign read_address[READ_ADD_A]  = add_address_a;
  assign read_address[READ_ADD_B]  = add_address_b;
  assign read_address[READ_STORE]  = store_address;

  iqc_fit_regfile #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_regfile (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // MULTIPLIERS
  iqc_fit_mul u_mul0 (
    .clk           (datapath_clk),
    .free_clk      (clk),
    .active        (active),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (mul_issue[0]),
    .operation     (mul_operation[0]),
    .target        (mul_target[0]),
    .operand_a     (read_data[READ_MUL0_A]),
    .operand_b     (read_data[READ_MUL0_B]),
    .write_enable  (write_enable[WRITE_MUL0]),
    .write_address (write_address[WRITE_MUL0]),
    .write_data    (write_data[WRITE_MUL0])
  );

  iqc_fit_mul u_mul1 (
    .clk           (datapath_clk),
    .free_clk      (clk),
    .active        (active),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (mul_issue[1]),
    .operation     (mul_operation[1]),
    .target        (mul_target[1]),
    .operand_a     (read_data[READ_MUL1_A]),
    .operand_b     (read_data[READ_MUL1_B]),
    .write_enable  (write_enable[WRITE_MUL1]),
    .write_address (write_address[WRITE_MUL1]),
    .write_data    (write_data[WRITE_MUL1])
  );

  // ADDER
  iqc_fit_adder u_adder (
    .clk            (datapath_clk),
    .free_clk       (clk),
    .active         (active),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue          (add_issue),
    .operation      (add_operation),
    .slot           (add_slot),
    .target         (add_target),
    .operand_a      (read_data[READ_ADD_A]),
    .operand_b      (read_data[READ_ADD_B]),
    .floor_value    (floor_value),
    .write_enable   (write_enable[WRITE_ADD]),
    .write_address  (write_address[WRITE_ADD]),
    .write_data     (write_data[WRITE_ADD]),
    .rsq_index      (rsq_index),
    .rcp_index      (rcp_index),
    .floor_guard    (floor_guard),
    .residual_guard (residual_guard),
    .gain_saturated (gain_saturated)
  );

  // WRITE-BACK
  iqc_fit_writeback u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .store_enable   (store_enable),
    .store_last     (store_last),
    .store_lane     (store_lane),
    .store_pair     (store_pair),
    .store_data     (read_data[READ_STORE]),
    .floor_guard    (floor_guard[store_slot]),
    .residual_guard (residual_guard[store_slot]),
    .gain_saturated (gain_saturated[store_slot]),
    .fit_req        (fit_req),
    .fit_bank       (fit_bank),
    .fit_addr       (fit_addr),
    .fit_coef       (fit_coef),
    .fit_ack        (fit_ack),
    .staged         (store_staged),
    .events         (events)
  );

  assign idle = ~active & ~store_staged & ~(|fit_req);

  // CHECKS
  // No two write ports meet on one entry.
  always_comb begin
    write_clash = 1'b0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (write_enable[first] && write_enable[second]
            && (write_address[first] == write_address[second])) begin
          write_clash = 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) write_clash !== 1'b1);

endmodule

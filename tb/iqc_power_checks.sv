// Clock gates and hold conditions of the power changes, checked beside the RTL bench.
module iqc_seq_power_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       load_clk,
  input logic [1:0] mul_clk,
  input logic       add_clk,
  input logic       store_clk,
  input logic       load_enable,
  input logic [1:0] mul_issue,
  input logic       add_issue,
  input logic       store_enable
);

  logic   reset_edge = 1'b0;   // reset was low at the last rising edge
  longint pulses = 0;
  string  forced;

  always @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  always @(posedge load_clk) pulses <= pulses + 1;
  always @(posedge mul_clk[0]) pulses <= pulses + 1;
  always @(posedge mul_clk[1]) pulses <= pulses + 1;
  always @(posedge add_clk) pulses <= pulses + 1;
  always @(posedge store_clk) pulses <= pulses + 1;

  final $display("NOTE power checks sequencer: %0d gate pulses in %m", pulses);

  // HELD FIELDS
  // Every gated clock in this file is sampled at the falling edge, where it is high exactly when its gate
  // opened at the rising edge before. A gate that opens too often changes no port.
  assert property (@(negedge clk) disable iff (!rst_n) load_clk |-> (load_enable || reset_edge))
    else $error("load fields clocked without a load");

  for (genvar unit = 0; unit < 2; unit++) begin : g_mul
    assert property (@(negedge clk) disable iff (!rst_n) mul_clk[unit] |-> (mul_issue[unit] || reset_edge))
      else $error("multiplier %0d fields clocked without an issue", unit);
  end

  assert property (@(negedge clk) disable iff (!rst_n) add_clk |-> (add_issue || reset_edge))
    else $error("adder fields clocked without an issue");

  assert property (@(negedge clk) disable iff (!rst_n) store_clk |-> (store_enable || reset_edge))
    else $error("store fields clocked without a store");

  // FORCED FAULTS
  // Each opens one gate for one cycle in which its enable is low.
  initial begin
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "seq_load": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_seq.u_load_gate.enable === 1'b0)));
          force iqc_fit_seq.load_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "seq_mul": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_seq.g_mul[0].u_mul_gate.enable === 1'b0)
                                      && (iqc_fit_seq.g_mul[1].u_mul_gate.enable === 1'b0)));
          force iqc_fit_seq.mul_clk = {2{clk}};
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "seq_add": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_seq.u_add_gate.enable === 1'b0)));
          force iqc_fit_seq.add_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "seq_store": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_seq.u_store_gate.enable === 1'b0)));
          force iqc_fit_seq.store_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge clk);
      release iqc_fit_seq.load_clk;
      release iqc_fit_seq.mul_clk;
      release iqc_fit_seq.add_clk;
      release iqc_fit_seq.store_clk;
    end
  end

endmodule

module iqc_mul_power_checks (
  input logic free_clk,
  input logic active,
  input logic issue,
  input logic issued,
  input logic multiplied,
  input logic operand_clk,
  input logic product_clk,
  input logic result_clk
);

  logic [2:0] issue_edges = '0;   // issue at the last three rising edges, latest in bit 0
  logic       active_edge = 1'b0;
  longint     pulses = 0;
  string      forced;

  always @(posedge free_clk) begin
    issue_edges <= {issue_edges[1:0], issue === 1'b1};
    active_edge <= active === 1'b1;
  end

  always @(posedge operand_clk) pulses <= pulses + 1;
  always @(posedge product_clk) pulses <= pulses + 1;
  always @(posedge result_clk) pulses <= pulses + 1;

  final $display("NOTE power checks multiplier: %0d gate pulses in %m", pulses);

  // PIPELINE STAGES
  // The stage gates run from the free clock, so they are sampled on it and must stay shut while the
  // datapath clock is stopped. The operands load with an issue, the products one cycle later and the
  // result two cycles later.
  assert property (@(negedge free_clk) operand_clk |-> (active_edge && issue_edges[0]))
    else $error("multiplier operands clocked without an issue");

  assert property (@(negedge free_clk) product_clk |-> (active_edge && issue_edges[1]))
    else $error("multiplier products clocked one cycle after no issue");

  assert property (@(negedge free_clk) result_clk |-> (active_edge && issue_edges[2]))
    else $error("multiplier result clocked two cycles after no issue");

  // STOPPED DATAPATH
  // No operation is in flight while the datapath clock is stopped, which is why the active term of the
  // stage enables never removes a pulse. No port and no gate shows a loss of that term.
  assert property (@(posedge free_clk) (active === 1'b0) |-> !(issue || issued || multiplied))
    else $error("multiplier operation in flight with the datapath clock stopped");

  // FORCED FAULTS
  initial begin
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "mul_operand": begin
          do @(negedge free_clk); while (iqc_fit_mul.u_operand_gate.enable !== 1'b0);
          force iqc_fit_mul.operand_clk = free_clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "mul_product": begin
          do @(negedge free_clk); while (iqc_fit_mul.u_product_gate.enable !== 1'b0);
          force iqc_fit_mul.product_clk = free_clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "mul_result": begin
          do @(negedge free_clk); while (iqc_fit_mul.u_result_gate.enable !== 1'b0);
          force iqc_fit_mul.result_clk = free_clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "mul_idle": begin
          do @(negedge free_clk); while (active !== 1'b0);
          force iqc_fit_mul.multiplied = 1'b1;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge free_clk);
      release iqc_fit_mul.operand_clk;
      release iqc_fit_mul.product_clk;
      release iqc_fit_mul.result_clk;
      release iqc_fit_mul.multiplied;
    end
  end

endmodule

module iqc_adder_power_checks
  import iqc_fit_pkg::*;
(
  input logic        free_clk,
  input logic        active,
  input logic        issue,
  input logic        issued,
  input logic [2:0]  operation,
  input logic        operand_clk,
  input logic        stage_clk,
  input logic        write_enable,
  input logic [31:0] write_data
);

  logic [1:0] issue_edges = '0;       // issue at the last two rising edges, latest in bit 0
  logic [1:0] two_stage_edges = '0;   // the same for operations that pass the second stage
  logic       active_edge = 1'b0;
  logic       two_stage;
  longint     pulses = 0;
  string      forced;

  assign two_stage = (operation == ADD_DET_NORM) || (operation == ADD_VAR_NORM) || (operation == ADD_FLOOR)
                   || (operation == ADD_GAIN) || (operation == ADD_SKEW);

  always @(posedge free_clk) begin
    issue_edges     <= {issue_edges[0], issue === 1'b1};
    two_stage_edges <= {two_stage_edges[0], (issue === 1'b1) && two_stage};
    active_edge     <= active === 1'b1;
  end

  always @(posedge operand_clk) pulses <= pulses + 1;
  always @(posedge stage_clk) pulses <= pulses + 1;

  final $display("NOTE power checks adder: %0d gate pulses in %m", pulses);

  // PIPELINE STAGES
  assert property (@(negedge free_clk) operand_clk |-> (active_edge && issue_edges[0]))
    else $error("adder operands clocked without an issue");

  assert property (@(negedge free_clk) stage_clk |-> (active_edge && two_stage_edges[1]))
    else $error("adder second stage clocked one cycle after no two-stage issue");

  assert property (@(posedge free_clk) (active === 1'b0) |-> !(issue || issued))
    else $error("adder operation in flight with the datapath clock stopped");

  // WRITE BUS
  // The bus runs to every register-file entry, so it must stay at 0 between writes.
  assert property (@(posedge free_clk) (write_enable === 1'b0) |-> (write_data === '0))
    else $error("adder write data %h without a write", write_data);

  // FORCED FAULTS
  initial begin
    logic [31:0] data;
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "adder_operand": begin
          do @(negedge free_clk); while (iqc_fit_adder.u_operand_gate.enable !== 1'b0);
          force iqc_fit_adder.operand_clk = free_clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "adder_stage": begin
          do @(negedge free_clk); while (iqc_fit_adder.u_stage_gate.enable !== 1'b0);
          force iqc_fit_adder.stage_clk = free_clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "adder_idle": begin
          do @(negedge free_clk); while (active !== 1'b0);
          force iqc_fit_adder.issued = 1'b1;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "adder_data": begin
          do @(negedge free_clk); while (iqc_fit_adder.write_enable !== 1'b0);
          data = 32'h1;
          force iqc_fit_adder.write_data = data;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge free_clk);
      release iqc_fit_adder.operand_clk;
      release iqc_fit_adder.stage_clk;
      release iqc_fit_adder.write_data;
      release iqc_fit_adder.issued;
    end
  end

endmodule

module iqc_writeback_power_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       store_enable,
  input logic       store_last,
  input logic [1:0] load,
  input logic [1:0] fit_ack,
  input logic       stage_clk,
  input logic       offsets_clk,
  input logic       buffer_clk
);

  logic   store_edge = 1'b0;
  logic   first_store_edges = 1'b0;   // a store of the offsets word at the last rising edge
  logic   offsets_edge = 1'b0;        // the same, one rising edge earlier
  logic   buffer_edge = 1'b0;
  logic   reset_edge = 1'b0;
  longint pulses = 0;
  string  forced;

  always @(posedge clk) begin
    store_edge        <= store_enable === 1'b1;
    first_store_edges <= (store_enable === 1'b1) && (store_last === 1'b0);
    offsets_edge      <= first_store_edges;
    buffer_edge       <= (|load) || (|fit_ack);
    reset_edge        <= !rst_n;
  end

  always @(posedge stage_clk) pulses <= pulses + 1;
  always @(posedge offsets_clk) pulses <= pulses + 1;
  always @(posedge buffer_clk) pulses <= pulses + 1;

  final $display("NOTE power checks write-back: %0d gate pulses in %m", pulses);

  // STAGE, OFFSETS AND LANE BUFFERS
  // The offsets load one cycle after the store of the offsets word.
  assert property (@(negedge clk) disable iff (!rst_n) stage_clk |-> store_edge)
    else $error("write-back stage clocked without a store");

  assert property (@(negedge clk) disable iff (!rst_n) offsets_clk |-> offsets_edge)
    else $error("offsets clocked one cycle after no store of the offsets word");

  assert property (@(negedge clk) disable iff (!rst_n) buffer_clk |-> (buffer_edge || reset_edge))
    else $error("lane buffers clocked without a load, an acknowledge or reset");

  // FORCED FAULTS
  initial begin
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "writeback_stage": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_writeback.u_stage_gate.enable === 1'b0)));
          force iqc_fit_writeback.stage_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "writeback_offsets": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_writeback.u_offsets_gate.enable === 1'b0)));
          force iqc_fit_writeback.offsets_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "writeback_buffer": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit_writeback.u_buffer_gate.enable === 1'b0)));
          force iqc_fit_writeback.buffer_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge clk);
      release iqc_fit_writeback.stage_clk;
      release iqc_fit_writeback.offsets_clk;
      release iqc_fit_writeback.buffer_clk;
    end
  end

endmodule

module iqc_config_power_checks #(
  parameter int COUNTERS = 14
) (
  input logic                clk,
  input logic                rst_n,
  input logic                cfg_valid,
  input logic                held,
  input logic [COUNTERS-1:0] counter_clear,
  input logic [COUNTERS-1:0] counter_read_clear,
  input logic [COUNTERS-1:0] counter_event,
  input logic                dc_rsp_valid,
  input logic                held_clk,
  input logic [COUNTERS-1:0] counter_clk,
  input logic                response_clk
);

  logic                first_word_edge = 1'b0;   // a word that is not the second of a memory write
  logic [COUNTERS-1:0] counter_edge = '0;
  logic                reset_edge = 1'b0;
  longint              pulses = 0;
  string               forced;

  always @(posedge clk) begin
    first_word_edge <= (cfg_valid === 1'b1) && (held === 1'b0);
    counter_edge    <= counter_clear | counter_read_clear | counter_event;
    reset_edge      <= !rst_n;
  end

  always @(posedge held_clk) pulses <= pulses + 1;
  always @(posedge response_clk) pulses <= pulses + 1;
  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    always @(posedge counter_clk[index]) pulses <= pulses + 1;
  end

  final $display("NOTE power checks configuration: %0d gate pulses in %m", pulses);

  // HELD WORD
  assert property (@(negedge clk) disable iff (!rst_n) held_clk |-> first_word_edge)
    else $error("held packet word clocked without a first word");

  // COUNTERS
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assert property (@(negedge clk) disable iff (!rst_n)
                     counter_clk[index] |-> (counter_edge[index] || reset_edge))
      else $error("counter %0d clocked without an event, a clear or reset", index);
  end

  // RESPONSE
  // The response register moves only at an edge that sends a response word.
  assert property (@(negedge clk) disable iff (!rst_n) response_clk |-> dc_rsp_valid)
    else $error("response clocked at an edge that sends no word");

  // FORCED FAULTS
  initial begin
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "config_held": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_config.u_held_gate.enable === 1'b0)));
          force iqc_config.held_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "config_counter": begin
          do @(negedge clk);
          while (!((rst_n === 1'b1) && (counter_clear === '0) && (counter_read_clear === '0)
                   && (counter_event === '0)));
          force iqc_config.counter_clk = {COUNTERS{clk}};
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "config_response": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_config.u_response_gate.enable === 1'b0)));
          force iqc_config.response_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge clk);
      release iqc_config.held_clk;
      release iqc_config.counter_clk;
      release iqc_config.response_clk;
    end
  end

endmodule

module iqc_memory_power_checks (
  input logic             clk,
  input logic             rst_n,
  input logic             read_ready,
  input logic             held_clk,
  input logic             init_req,
  input logic             rec_write,
  input logic             rec_write_bank,
  input logic [1:0][63:0] reclo_wdata,
  input logic [1:0][63:0] rechi_wdata
);

  logic             ready_edge = 1'b0;
  logic [1:0]       lane_write;
  logic [1:0]       reclo_other;   // initialization or configuration on the macro
  logic [1:0]       rechi_other;
  logic [1:0]       reclo_other_before = '0;
  logic [1:0]       rechi_other_before = '0;
  logic [1:0][63:0] reclo_before;
  logic [1:0][63:0] rechi_before;
  logic [1:0]       reclo_moved;
  logic [1:0]       rechi_moved;
  longint           pulses = 0;
  longint           data_changes = 0;
  string            forced;

  always @(posedge clk) begin
    ready_edge <= read_ready === 1'b1;
  end

  always @(posedge held_clk) pulses <= pulses + 1;

  final $display("NOTE power checks lane memory: %0d gate pulses, %0d record data changes in %m", pulses,
                 data_changes);

  // CONFIGURATION READ WORD
  assert property (@(negedge clk) disable iff (!rst_n) held_clk |-> ready_edge)
    else $error("configuration read word clocked without a read");

  // RECORD DATA PINS
  // A record macro's data pins change only in a cycle that writes that bank's record, or while
  // initialization or configuration uses the macro and in the cycle after.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      lane_write[bank] = rec_write && (rec_write_bank == bank[0]);
    end
    reclo_other = {iqc_lane_memory.g_bank[1].reclo_cfg, iqc_lane_memory.g_bank[0].reclo_cfg} | {2{init_req}};
    rechi_other = {iqc_lane_memory.g_bank[1].rechi_cfg, iqc_lane_memory.g_bank[0].rechi_cfg} | {2{init_req}};
    for (int bank = 0; bank < 2; bank++) begin
      reclo_moved[bank] = (reclo_wdata[bank] !== reclo_before[bank])
                          && !(lane_write[bank] || reclo_other[bank] || reclo_other_before[bank]);
      rechi_moved[bank] = (rechi_wdata[bank] !== rechi_before[bank])
                          && !(lane_write[bank] || rechi_other[bank] || rechi_other_before[bank]);
    end
  end

  always @(posedge clk) begin
    reclo_before       <= reclo_wdata;
    rechi_before       <= rechi_wdata;
    reclo_other_before <= reclo_other;
    rechi_other_before <= rechi_other;
    for (int bank = 0; bank < 2; bank++) begin
      data_changes <= data_changes + longint'(reclo_wdata[bank] !== reclo_before[bank])
                                   + longint'(rechi_wdata[bank] !== rechi_before[bank]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (reclo_moved | rechi_moved) == '0)
    else $error("record data pins changed without a write, initialization or configuration");

  // FORCED FAULTS
  initial begin
    logic [1:0][63:0] wrong;
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "memory_held": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_lane_memory.u_held_gate.enable === 1'b0)));
          force iqc_lane_memory.held_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "memory_data": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && !$isunknown(reclo_wdata) && (rec_write === 1'b0)
                                      && (reclo_other === 2'b00) && (reclo_other_before === 2'b00)));
          wrong = ~reclo_wdata;
          force iqc_lane_memory.reclo_wdata = wrong;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge clk);
      release iqc_lane_memory.held_clk;
      release iqc_lane_memory.reclo_wdata;
    end
  end

endmodule

module iqc_sram_power_checks (
  input logic        clk,
  input logic        req,
  input logic        we,
  input logic        test_mode,
  input logic        rdata_clk,
  input logic [63:0] rdata,
  input logic [63:0] dout
);

  logic [1:0]  read_edges = '0;   // a read at the last two rising edges, latest in bit 0
  logic [63:0] dout_edge;         // what an ungated register would hold
  longint     pulses = 0;
  string      forced;

  always @(posedge clk) begin
    read_edges <= {read_edges[0], (req === 1'b1) && (we === 1'b0) && (test_mode === 1'b0)};
    dout_edge  <= dout;
  end

  always @(posedge rdata_clk) pulses <= pulses + 1;

  final $display("NOTE power checks SRAM: %0d gate pulses in %m", pulses);

  // READ DATA REGISTER
  // The register loads only in the cycle after a read, and must still hold what a register loaded in
  // every cycle would hold, which is true only while the macro output changes after reads alone.
  assert property (@(negedge clk) rdata_clk |-> read_edges[1])
    else $error("read data clocked one cycle after no read");

  assert property (@(negedge clk) rdata === dout_edge)
    else $error("read data %h differs from the macro output %h at the last edge", rdata, dout_edge);

  // FORCED FAULTS
  initial begin
    logic [63:0] wrong;
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "sram_rdata": begin
          do @(negedge clk); while (iqc_sram_512x64.u_rdata_gate.enable !== 1'b0);
          force iqc_sram_512x64.rdata_clk = clk;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "sram_dout": begin
          do @(negedge clk); while (!((iqc_sram_512x64.u_rdata_gate.enable === 1'b0) && !$isunknown(dout)));
          wrong = ~dout;
          force iqc_sram_512x64.dout = wrong;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge clk);
      release iqc_sram_512x64.rdata_clk;
      release iqc_sram_512x64.dout;
    end
  end

endmodule

module iqc_record_power_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         wb_open,
  input logic         wb_valid,
  input logic [127:0] wb_rec,
  input logic [1:0]   record_clk,
  input logic         write_bank
);

  longint open_cycles = 0;
  longint pulses = 0;
  string  forced;

  always @(posedge record_clk[0]) pulses <= pulses + 1;
  always @(posedge record_clk[1]) pulses <= pulses + 1;

  final $display("NOTE power checks record sets: %0d gate pulses in %m", pulses);

  // NEXT RECORD SETS
  // A bank's set loads only at the edge after which that bank's record is written.
  for (genvar bank = 0; bank < 2; bank++) begin : g_set
    assert property (@(negedge clk) disable iff (!rst_n) record_clk[bank] |-> (wb_valid && (write_bank == bank[0])))
      else $error("record set of bank %0d clocked without a write of that bank", bank);
  end

  always @(posedge clk) begin
    open_cycles <= open_cycles + longint'((wb_open === 1'b1) && (wb_valid === 1'b1));
  end

  final $display("NOTE power checks lane record: %0d open cycles in %m", open_cycles);

  // RECORD WIRES
  assert property (@(posedge clk) disable iff (!rst_n) !(wb_open && wb_valid) |-> (wb_rec === '0))
    else $error("record wires carry %h while closed", wb_rec);

  // FORCED FAULTS
  initial begin
    logic [127:0] record;
    if ($value$plusargs("power_force=%s", forced)) begin
      case (forced)
        "lane_record": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && !(wb_open && wb_valid)));
          record = 128'h1;
          force iqc_lane.wb_rec = record;
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        "record_set": begin
          do @(negedge clk);
          while (!((rst_n === 1'b1) && (iqc_lane.g_record_gate[0].u_record_gate.enable === 1'b0)
                   && (iqc_lane.g_record_gate[1].u_record_gate.enable === 1'b0)));
          force iqc_lane.record_clk = {2{clk}};
          $display("NOTE forced fault %s in %m, held for one cycle", forced);
        end
        default: begin
        end
      endcase
      @(negedge clk);
      release iqc_lane.wb_rec;
      release iqc_lane.record_clk;
    end
  end

endmodule

module iqc_capture_power_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] wb_open,
  input logic [5:0] residue,
  input logic [5:0] residue_next,
  input logic       opening_match,
  input logic       match_q
);

  logic [1:0] capture_lane;
  longint     open_cycles = 0;
  string      forced;

  // LANES THAT A CAPTURE CAN TAKE
  // An opening pulse takes the lane of the next residue, and a later match that of the present one.
  for (genvar index = 0; index < 2; index++) begin : g_lane
    assign capture_lane[index] = (opening_match && (residue_next[0] == index[0]))
                               || (match_q && (residue[0] == index[0]));
  end

  always @(posedge clk) begin
    open_cycles <= open_cycles + longint'(wb_open != '0);
  end

  final $display("NOTE power checks capture: %0d open cycles in %m", open_cycles);

  assert property (@(posedge clk) disable iff (!rst_n) (wb_open & ~capture_lane) == '0)
    else $error("lane records open (%b) where no capture can take them (%b)", wb_open, capture_lane);

  // FORCED FAULTS
  initial begin
    logic [1:0] wrong;
    if ($value$plusargs("power_force=%s", forced) && (forced == "capture_open")) begin
      do @(negedge clk); while (!((rst_n === 1'b1) && (capture_lane != 2'b11)));
      wrong = 2'b11;
      force iqc_fit_capture.wb_open = wrong;
      $display("NOTE forced fault %s in %m, held for one cycle", forced);
      @(negedge clk);
      release iqc_fit_capture.wb_open;
    end
  end

endmodule

// Compiled beside the bench's files, like the fit-engine checks.
bind iqc_fit_seq iqc_seq_power_checks u_power_checks (.*);
bind iqc_fit_mul iqc_mul_power_checks u_power_checks (.*);
bind iqc_fit_adder iqc_adder_power_checks u_power_checks (.*);
bind iqc_fit_writeback iqc_writeback_power_checks u_power_checks (.*);
bind iqc_config iqc_config_power_checks #(.COUNTERS(COUNTERS)) u_power_checks (.*);
bind iqc_lane_memory iqc_memory_power_checks u_power_checks (.*);
bind iqc_sram_512x64 iqc_sram_power_checks u_power_checks (.*);
bind iqc_lane iqc_record_power_checks u_power_checks (.*);
bind iqc_fit_capture iqc_capture_power_checks u_power_checks (.*);

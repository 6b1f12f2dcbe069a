// Checks on the fit engine's schedule, bound into iqc_fit beside the RTL bench.
module iqc_fit_checks (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       mul_issue,
  input logic [1:0][6:0]  mul_target,
  input logic             add_issue,
  input logic             store_enable,
  input logic             store_last,
  input logic [6:0]       store_address,
  input logic [3:0]       write_enable,
  input logic [3:0][6:0]  write_address,
  input logic [3:0][31:0] write_data,
  input logic [6:0][6:0]  read_address
);

  localparam int WRITE_ADD = 2;

  logic [6:0]   read_used;
  logic [6:0]   read_bypassed;
  logic         offset6_stored_read;
  logic         skew_stored_read;
  logic         offset6_read;
  logic         skew_read;
  logic [127:0] skew_held = '0;           // last write of the entry was the adder's result at offset 9
  string        forced;
  longint       mul0_issues = 0;
  longint       offset6_reads = 0;
  longint       skew_reads = 0;

  // READS THAT A UNIT TAKES
  // Ports in the register file's order: multiplier 0 a and b, multiplier 1 a and b, adder a and b, store.
  always_comb begin
    read_used = {store_enable, {2{add_issue}}, {2{mul_issue[1]}}, {2{mul_issue[0]}}};
    offset6_stored_read = 1'b0;
    skew_stored_read = 1'b0;
    offset6_read = 1'b0;
    skew_read = 1'b0;
    for (int port = 0; port < 7; port++) begin
      read_bypassed[port] = 1'b0;
      for (int source = 0; source < 4; source++) begin
        if (write_enable[source] && (write_address[source] == read_address[port])) begin
          read_bypassed[port] = 1'b1;
        end
      end
      if (read_used[port] && (read_address[port][3:0] == 4'd6)) offset6_read = 1'b1;
      if (read_used[port] && read_bypassed[port] && (port == 6) && (read_address[port][3:0] == 4'd9)) begin
        skew_read = 1'b1;
      end
      if (read_used[port] && !read_bypassed[port]) begin
        if (read_address[port][3:0] == 4'd6) offset6_stored_read = 1'b1;
        if (skew_held[read_address[port]]) skew_stored_read = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (write_enable[port]) begin
        skew_held[write_address[port]] <= (port == WRITE_ADD) && (write_address[port][3:0] == 4'd9);
      end
    end
  end

  // EVENTS JUDGED
  always @(posedge clk) begin
    if (rst_n) begin
      mul0_issues <= mul0_issues + longint'(mul_issue[0]);
      offset6_reads <= offset6_reads + longint'(offset6_read);
      skew_reads <= skew_reads + longint'(skew_read);
    end
  end

  final begin
    $display("NOTE fit checks: %0d issues of multiplier 0, %0d cycles reading offset 6, %0d stores of offset 9",
             mul0_issues, offset6_reads, skew_reads);
  end

  // MULTIPLIER 0 TARGETS
  // No row of the table sends multiplier 0 to offset 1 of a window.
  assert property (@(posedge clk) disable iff (!rst_n) mul_issue[0] |-> (mul_target[0][3:0] != 4'd1))
    else $error("multiplier 0 issued with target entry %0d, offset 1 of window %0d", mul_target[0],
                mul_target[0][6:4]);

  // VALUES TAKEN ONLY THROUGH THE BYPASS
  // Offset 6 is read only in the cycles in which it is written, and the adder's result at offset 9 (the
  // skew word) only by the store in the cycle of its write.
  assert property (@(posedge clk) disable iff (!rst_n) !offset6_stored_read)
    else $error("a unit read offset 6 from its entry, without a write in the same cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !skew_stored_read)
    else $error("a unit read the adder's offset 9 result from its entry, after the cycle of its write");

  // FORCED FAULTS
  // +fit_force=NAME puts one fault into the fit engine for a cycle, to see the matching check fire.
  initial begin
    logic [1:0][6:0] target;
    logic [6:0]      address;
    logic [3:0]      lanes;
    int              wrong_slot;
    logic            wrong_lane;
    if ($value$plusargs("fit_force=%s", forced)) begin
      case (forced)
        "mul0_offset1": begin
          do @(negedge clk); while (!(rst_n && mul_issue[0]));
          target = mul_target;
          target[0][3:0] = 4'd1;
          force iqc_fit.mul_target = target;
        end
        "offset6_read": begin
          do @(negedge clk); while (!(rst_n && store_enable && !store_last));
          address = {store_address[6:4], 4'd6};
          force iqc_fit.store_address = address;
        end
        "slot_lane": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit.u_seq.busy != '0)));
          lanes = iqc_fit.u_seq.lane;
          for (int slot = 0; slot < 4; slot++) begin
            if (iqc_fit.u_seq.busy[slot]) wrong_slot = slot;
          end
          lanes[wrong_slot] = !lanes[wrong_slot];
          force iqc_fit.u_seq.lane = lanes;
        end
        "idle_lane_unknown": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && (iqc_fit.u_seq.busy != 4'b1111)));
          lanes = iqc_fit.u_seq.lane;
          for (int slot = 0; slot < 4; slot++) begin
            if (!iqc_fit.u_seq.busy[slot]) lanes[slot] = 1'bx;
          end
          force iqc_fit.u_seq.lane = lanes;
        end
        "store_lane": begin
          do @(negedge clk); while (!((rst_n === 1'b1) && iqc_fit.u_seq.merged.store));
          @(negedge clk);
          wrong_lane = !iqc_fit.u_seq.store_lane;
          force iqc_fit.u_seq.store_lane = wrong_lane;
        end
        "skew_read": begin
          do @(negedge clk); while (!(rst_n && store_enable && !store_last && (skew_held != '0)));
          for (int entry = 127; entry >= 0; entry--) begin
            if (skew_held[entry]) address = 7'(entry);
          end
          force iqc_fit.store_address = address;
        end
        "skew_lost": begin
          // Entry 25 is offset 9 of window 1, which every size of the register file has. The write must
          // change the entry, or losing it would show nowhere.
          do @(negedge clk); while (!(rst_n && write_enable[WRITE_ADD] && (write_address[WRITE_ADD] == 7'd25)
                                      && (write_data[WRITE_ADD] != iqc_fit.u_regfile.entry[25])));
          force iqc_fit.u_regfile.g_entry[25].u_gate.enable = 1'b0;
        end
        default: begin
          $error("no forced fault named %s", forced);
        end
      endcase
      $display("NOTE forced fault %s, held for one cycle", forced);
      @(negedge clk);
      release iqc_fit.mul_target;
      release iqc_fit.store_address;
      release iqc_fit.u_seq.lane;
      release iqc_fit.u_seq.store_lane;
      release iqc_fit.u_regfile.g_entry[25].u_gate.enable;
    end
  end

endmodule

// Checks on the lane that each sequencer slot keeps for its bin, bound into iqc_fit_seq.
module iqc_fit_seq_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] starting,
  input logic       start_lane,
  input logic [3:0] busy,
  input logic [3:0] lane,
  input logic       store_enable,
  input logic [1:0] store_slot,
  input logic       store_lane
);

  logic [3:0] given_lane;
  logic [3:0] busy_before = '0;
  logic       reset_seen = 1'b0;
  logic       busy_lane_wrong;
  logic       store_lane_wrong;
  logic       idle_lane_unknown;
  longint     busy_slot_cycles = 0;
  longint     stores = 0;
  longint     idle_slot_cycles = 0;

  // LANE GIVEN AT EACH START
  always @(posedge clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (starting[slot]) given_lane[slot] <= start_lane;
      end
    end
    busy_before <= busy;
  end

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  // LANE FAULTS
  always_comb begin
    busy_lane_wrong = 1'b0;
    idle_lane_unknown = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (busy[slot] && (lane[slot] !== given_lane[slot])) busy_lane_wrong = 1'b1;
      if (!busy[slot] && $isunknown(lane[slot])) idle_lane_unknown = 1'b1;
    end
    store_lane_wrong = store_enable && (!busy_before[store_slot] || (store_lane !== given_lane[store_slot]));
  end

  // EVENTS JUDGED
  always @(posedge clk) begin
    if (rst_n) begin
      busy_slot_cycles <= busy_slot_cycles + longint'($countones(busy));
      idle_slot_cycles <= idle_slot_cycles + longint'($countones(~busy));
      stores <= stores + longint'(store_enable);
    end
  end

  final begin
    $display("NOTE sequencer lane checks: %0d busy slot cycles, %0d idle slot cycles, %0d stores",
             busy_slot_cycles, idle_slot_cycles, stores);
  end

  // LANE OF A BUSY SLOT
  // A slot's lane is read only while the slot is busy, and must then be the lane given at its start.
  assert property (@(posedge clk) disable iff (!rst_n) !busy_lane_wrong)
    else $error("a busy slot's lane is %b, the lanes given at the slots' starts are %b (busy %b)", lane,
                given_lane, busy);

  // The store is the only field that carries a lane out of the sequencer.
  assert property (@(posedge clk) disable iff (!rst_n) !store_lane_wrong)
    else $error("store of slot %0d with lane %b, slot busy before %b, lane given at its start %b", store_slot,
                store_lane, busy_before[store_slot], given_lane[store_slot]);

  // LANE KNOWN OUT OF RESET
  // An idle slot's lane reaches no port, so the bench cannot see a lane register that has lost its
  // reset. This check holds the reset itself.
  assert property (@(posedge clk) disable iff (!rst_n) !(reset_seen && idle_lane_unknown))
    else $error("an idle slot's lane is unknown after reset (lane %b, busy %b)", lane, busy);

endmodule

// Checks that every write of the fit engine's register file lands in its entry, bound into iqc_fit_regfile.
module iqc_fit_regfile_checks #(
  parameter int RF_ENTRIES = 96
) (
  input logic                        clk,
  input logic                        scan_en,
  input logic [3:0]                  write_enable,
  input logic [3:0][6:0]             write_address,
  input logic [3:0][31:0]            write_data,
  input logic [RF_ENTRIES-1:0][31:0] entry
);

  localparam int WRITE_ADD = 2;

  logic [3:0]       written = '0;          // ports that wrote an entry at the last rising edge
  logic [3:0][6:0]  written_address;
  logic [3:0][31:0] written_data;
  logic [31:0]      expected;
  logic             write_lost;
  int               lost_port;
  logic [6:0]       lost_address;
  logic [31:0]      lost_held;
  logic [31:0]      lost_expected;
  longint           writes = 0;
  longint           skew_writes = 0;

  // WRITES OF THE LAST EDGE
  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      written[port] <= (write_enable[port] === 1'b1) && (scan_en === 1'b0) && (write_address[port] < RF_ENTRIES);
    end
    written_address <= write_address;
    written_data <= write_data;
  end

  // ENTRY AGAINST ITS WRITE
  // Ports that meet on one entry are merged by OR, as in the register file.
  always_comb begin
    write_lost = 1'b0;
    lost_port = 0;
    lost_address = '0;
    lost_held = '0;
    lost_expected = '0;
    for (int port = 0; port < 4; port++) begin
      expected = '0;
      for (int source = 0; source < 4; source++) begin
        if (written[source] && (written_address[source] == written_address[port])) begin
          expected = expected | written_data[source];
        end
      end
      if (written[port] && (entry[written_address[port]] !== expected) && !write_lost) begin
        write_lost = 1'b1;
        lost_port = port;
        lost_address = written_address[port];
        lost_held = entry[written_address[port]];
        lost_expected = expected;
      end
    end
  end

  // EVENTS JUDGED
  always @(posedge clk) begin
    writes <= writes + longint'($countones(written));
    skew_writes <= skew_writes + longint'(written[WRITE_ADD] && (written_address[WRITE_ADD][3:0] == 4'd9));
  end

  final begin
    $display("NOTE register file checks: %0d writes, %0d adder writes at offset 9", writes, skew_writes);
  end

  // WRITE LANDED
  // The adder's result at offset 9 is never read from its entry, so the bench cannot see it lost.
  assert property (@(posedge clk) !write_lost)
    else $error("write of port %0d into entry %0d did not land: entry holds %h, written %h", $sampled(lost_port),
                $sampled(lost_address), $sampled(lost_held), $sampled(lost_expected));

endmodule

// This file is compiled with the bench's files but is not one of them, because sign-off holds the
// bench to the design's ports.
bind iqc_fit iqc_fit_checks u_fit_checks (.*);
bind iqc_fit_seq iqc_fit_seq_checks u_seq_checks (.*);
bind iqc_fit_regfile iqc_fit_regfile_checks #(.RF_ENTRIES(RF_ENTRIES)) u_regfile_checks (.*);

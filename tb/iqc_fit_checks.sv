// Checks on the fit engine's schedule, bound into iqc_fit beside the RTL bench.
module iqc_fit_checks (
  input logic            clk,
  input logic            rst_n,
  input logic [1:0]      mul_issue,
  input logic [1:0][6:0] mul_target,
  input logic            add_issue,
  input logic            store_enable,
  input logic            store_last,
  input logic [6:0]      store_address,
  input logic [3:0]      write_enable,
  input logic [3:0][6:0] write_address,
  input logic [6:0][6:0] read_address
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
        "skew_read": begin
          do @(negedge clk); while (!(rst_n && store_enable && !store_last && (skew_held != '0)));
          for (int entry = 127; entry >= 0; entry--) begin
            if (skew_held[entry]) address = 7'(entry);
          end
          force iqc_fit.store_address = address;
        end
        default: begin
          $error("no forced fault named %s", forced);
        end
      endcase
      $display("NOTE forced fault %s, held for one cycle", forced);
      @(negedge clk);
      release iqc_fit.mul_target;
      release iqc_fit.store_address;
    end
  end

endmodule

// This file is compiled with the bench's files but is not one of them, because sign-off holds the
// bench to the design's ports.
bind iqc_fit iqc_fit_checks u_fit_checks (.*);

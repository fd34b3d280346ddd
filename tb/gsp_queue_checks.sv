`timescale 1ns/1ps

module gsp_queue_checks #(
  parameter int LANES = 4,
  parameter int ENTRIES = 11,
  parameter int GROUP = 4
) (
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 accept,
  input logic [ENTRIES-1:0]                   write_pointer,
  input logic [(ENTRIES+GROUP-1)/GROUP-1:0]   write_group
);

  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;
  localparam int REPORTED = 10;

  // lane nets, reached by name from gsp
  logic [47:0]        arriving [LANES];
  logic [47:0]        queued [LANES];
  logic [47:0]        data_n [LANES][GROUPS];
  logic [47:0]        write_data [LANES][ENTRIES];
  logic [ENTRIES-1:0] gate_enable [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_view
    assign arriving[n] = g_lane[n].u_lane.arriving;
    assign queued[n] = g_lane[n].u_lane.queued;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group_view
      assign data_n[n][g] = g_lane[n].u_lane.g_group[g].data_n;
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_view
      assign write_data[n][i] = g_lane[n].u_lane.g_entry[i].write_data;
      assign gate_enable[n][i] = g_lane[n].u_lane.g_entry[i].u_gate.enable;
    end
  end

  // counts of each check with its antecedent true
  int edges = 0;
  int reset_edges = 0;
  int pointer_edges [GROUPS] = '{default: 0};
  int group_changes [GROUPS] = '{default: 0};
  int quiet_lanes = 0;
  int closed_groups [GROUPS] = '{default: 0};
  int open_groups [GROUPS] = '{default: 0};
  int held_entries = 0;
  int open_entries [ENTRIES] = '{default: 0};
  int writes [ENTRIES] = '{default: 0};
  int violations = 0;

  string test_name = "workload";
  int seed = 1;
  bit armed = 1'b0;
  bit was_armed = 1'b0;
  int last_pointer_group = 0;

  function automatic void violation(string check, string text);
    violations++;
    if (violations <= REPORTED)
      $display("FAIL queue-checks: %s at %0.3f ns, core edge %0d: %s", check, $realtime, edges, text);
  endfunction

  // the checks start one edge after the first edge in core reset. a reset that is low from
  // power-up has no falling edge, so the pointer flops take their reset value only at that edge.
  // each count goes up in the assertion's own pass and fail actions, so a run with assertions
  // turned off counts nothing and fails.
  always @(posedge clk) begin
    logic [GROUPS-1:0] pointer_groups;
    int pointer_group;

    if (armed) begin
      edges++;
      if (rst_n !== 1'b1)
        reset_edges++;

      // write group against write pointer
      pointer_groups = '0;
      pointer_group = 0;
      for (int i = 0; i < ENTRIES; i++)
        if (write_pointer[i] === 1'b1) begin
          pointer_groups[i / GROUP] = 1'b1;
          pointer_group = i / GROUP;
        end
      assert (!$isunknown({write_pointer, write_group}) && $onehot(write_pointer) &&
              write_group == pointer_groups)
        pointer_edges[pointer_group]++;
      else begin
        pointer_edges[pointer_group]++;
        violation("write_group", $sformatf("write_pointer %b gives group %b, write_group is %b",
                                           write_pointer, pointer_groups, write_group));
      end

      if (was_armed && pointer_group != last_pointer_group)
        assert (write_group == pointer_groups)
          group_changes[pointer_group]++;
        else begin
          group_changes[pointer_group]++;
          violation("group change", $sformatf("write pointer moved from group %0d to %0d, write_group is %b",
                                              last_pointer_group, pointer_group, write_group));
        end
      last_pointer_group = pointer_group;

      for (int n = 0; n < LANES; n++) begin
        // port bus held without a handshake
        if (accept !== 1'b1)
          assert (arriving[n] === '0)
            quiet_lanes++;
          else begin
            quiet_lanes++;
            violation("arriving", $sformatf("lane %0d, accept %b, arriving %h", n, accept, arriving[n]));
          end

        // group data
        for (int g = 0; g < GROUPS; g++)
          if (write_group[g] !== 1'b1)
            assert (data_n[n][g] === '1)
              closed_groups[g]++;
            else begin
              closed_groups[g]++;
              violation("closed group", $sformatf("lane %0d, group %0d, data_n %h", n, g, data_n[n][g]));
            end
          else
            assert (data_n[n][g] === ~queued[n])
              open_groups[g]++;
            else begin
              open_groups[g]++;
              violation("open group", $sformatf("lane %0d, group %0d, data_n %h, queued %h", n, g,
                                                data_n[n][g], queued[n]));
            end

        // entry write data and gates
        for (int i = 0; i < ENTRIES; i++) begin
          if (write_pointer[i] !== 1'b1)
            assert (write_data[n][i] === '0)
              held_entries++;
            else begin
              held_entries++;
              violation("held entry", $sformatf("lane %0d, entry %0d, write_data %h", n, i,
                                                write_data[n][i]));
            end
          else
            assert (write_data[n][i] === queued[n])
              open_entries[i]++;
            else begin
              open_entries[i]++;
              violation("open entry", $sformatf("lane %0d, entry %0d, write_data %h, queued %h", n, i,
                                                write_data[n][i], queued[n]));
            end

          if (gate_enable[n][i] !== 1'b0)
            assert (gate_enable[n][i] === 1'b1 && write_group[i / GROUP] === 1'b1)
              writes[i]++;
            else begin
              writes[i]++;
              violation("entry write", $sformatf("lane %0d, entry %0d, gate enable %b, write_group %b", n, i,
                                                 gate_enable[n][i], write_group));
            end
        end
      end
      was_armed = 1'b1;
    end

    if (rst_n === 1'b0)
      armed = 1'b1;
  end

  function automatic string counts(int values []);
    string text = "";
    foreach (values[k])
      text = {text, k == 0 ? "" : "/", $sformatf("%0d", values[k])};
    return text;
  endfunction

  // the lane counts add up the lanes. a check that never saw its antecedent is judged over the
  // whole list of runs, because the idle run streams no beat.
  final begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("queue-checks: test=%s seed=%0d edges=%0d reset=%0d pointer=%s changes=%s quiet=%0d closed=%s open=%s held=%0d under=%s writes=%s violations=%0d",
             test_name, seed, edges, reset_edges, counts(pointer_edges), counts(group_changes),
             quiet_lanes, counts(closed_groups), counts(open_groups), held_entries,
             counts(open_entries), counts(writes), violations);
    if (edges == 0)
      $display("FAIL queue-checks: test=%s seed=%0d checked no core edge", test_name, seed);
    else if (violations > 0)
      $display("FAIL queue-checks: test=%s seed=%0d has %0d violations", test_name, seed, violations);
  end

endmodule

bind gsp gsp_queue_checks #(
  .LANES   (LANES),
  .ENTRIES (ENTRIES),
  .GROUP   (GROUP)
) u_queue_checks (
  .clk           (core_clk),
  .rst_n         (core_rst_n_int),
  .accept        (accept),
  .write_pointer (write_pointer),
  .write_group   (write_group)
);

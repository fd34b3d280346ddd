`timescale 1ns/1ps

module gsp_collision_probe;
  import gsp_ref_pkg::*;

  gsp_tb bench ();

  int edges = 0;
  int staging_hits = 0;
  int commit_hits [2][2] = '{'{0, 0}, '{0, 0}};
  int mismatches = 0;

  // meetings in the design against the ones that the bench planned
  always @(posedge bench.core_clk) begin
    bit take;
    bit staging;
    bit commit;
    bit planned;
    edges++;
    take = bench.dut.u_frame.frame_start;
    staging = take & bench.dut.u_regs.staging_write;
    commit = take & bench.dut.u_regs.commit_write;
    planned = bench.collision_on && edges == bench.collision_write_cycle + 1 &&
              edges == bench.collision_frame_cycle + 1;

    if (staging)
      staging_hits++;
    if (commit)
      commit_hits[bench.dut.u_frame.commit_taken][bench.dut.u_regs.access_wdata[0]]++;

    if ((staging | commit) != planned || (planned && commit != (bench.collision_addr == ADDR_COMMIT))) begin
      mismatches++;
      $display("FAIL collision: core edge %0d, frame start %b, staging write %b, COMMIT write %b, planned %b",
               edges, take, bench.dut.u_regs.staging_write, bench.dut.u_regs.commit_write, planned);
    end
  end

  final begin
    $display("collision: frame start and staging write at one edge %0d times", staging_hits);
    $display("collision: frame start and COMMIT write of 1 with commit clear at one edge %0d times",
             commit_hits[0][1]);
    $display("collision: frame start and COMMIT write of 0 with commit set at one edge %0d times",
             commit_hits[1][0]);
    $display("collision: frame start and COMMIT write of 1 with commit set at one edge %0d times",
             commit_hits[1][1]);
    if (staging_hits == 0)
      $display("FAIL collision: no frame start met a staging write at one edge");
    if (commit_hits[0][1] == 0 || commit_hits[1][0] == 0 || commit_hits[1][1] == 0)
      $display("FAIL collision: no frame start met each kind of COMMIT write at one edge");
    if (mismatches == 0 && staging_hits > 0 && commit_hits[0][1] > 0 && commit_hits[1][0] > 0 &&
        commit_hits[1][1] > 0)
      $display("COLLISION PASS");
  end

endmodule

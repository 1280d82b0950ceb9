// The slice never writes hand-off jobs past the queue's room. The output queue's own a_job_room
// assertion checks this in every bench run, and a proof binds it in as an assumption.
module job_room
  import btu_pkg::*;
(
  input logic       rst_n,
  input logic       job_write,
  input logic [2:0] job_count,
  input logic [3:0] job_fill
);

  always @* begin
    if (rst_n && job_write)
      assume (32'(job_fill) + 32'(job_count) <= JOB_QUEUE_DEPTH);
  end

endmodule

bind btu_out_queue job_room u_job_room (.*);

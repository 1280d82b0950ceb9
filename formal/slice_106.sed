# Mutant 106 of the slice: the condition of ray_beam's load stuck at 1, so ray_beam takes the head job's beam in every cycle
s/^module btu_out_queue$/module btu_out_queue_mutant/
/^      ray_beam <= job_q_beam\[job_head\];$/d
s/^    if (ray_send) begin$/    ray_beam <= job_q_beam[job_head];\n    if (ray_send) begin/

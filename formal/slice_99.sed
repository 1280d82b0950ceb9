# Mutant 99 of the slice, which the smoke run catches: job_done inverted in the update of ray_active
s/^module btu_out_queue$/module btu_out_queue_mutant/
s/^      ray_active <= job_load || (ray_active \&\& !job_done);$/      ray_active <= job_load || (ray_active \&\& job_done);/

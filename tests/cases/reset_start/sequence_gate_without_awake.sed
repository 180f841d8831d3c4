# the scheduler's sequence gate opens only while a lane event waits or is being sent, so a reset held from the first edge leaves last_lane uncleared
s/\.enable\(state != SELECT \|\| candidate_found \|\| !scheduler_awake\),/.enable(state != SELECT || candidate_found),/

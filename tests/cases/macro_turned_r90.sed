# fails with: placed W, pins toward its channel as N
# the middle latency-buffer macro turned a quarter, which lays its pins along a side
/u_lb_sram1.*u_macro RM_IHPSG13/ s/ (N|FS) ;$/ W ;/

# simulator of the macro access counts
# $(call macro_access_sim,FILE_LIST,LOG,PLUSARGS) runs the sign-off bench under the monitor of
# tests/macro_access in four states, and ends with 1 on $error or $fatal
macro_access_sim = poppy sim --threads 4 --seed 1 -f $(1) --top macro_access_tb $(3) > $(2) 2>&1

# simulator of the project's own sign-off scripts
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS) compiles and runs in four states, and ends with 1
# on $error or $fatal.
simulate = poppy sim --threads 4 --seed 1 -f $(1) --top $(2) $(4) > $(3) 2>&1

# $(call simulate_two_state,FILE_LIST,TOP,LOG,PLUSARGS,START,MODULE) runs MODULE in two states from
# START (0, 1 or random:SEED) and the rest in four, and ends with 1 on $error or $fatal
simulate_two_state = poppy sim --threads 2 --seed 1 --two-state=$(5) --two-state-module $(6) -f $(1) --top $(2) $(4) > $(3) 2>&1

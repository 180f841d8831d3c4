# simulator of the project's own sign-off scripts
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS) compiles and runs in four states, and ends with 1
# on $error or $fatal.
simulate = poppy sim --threads 4 --seed 1 -f $(1) --top $(2) $(4) > $(3) 2>&1

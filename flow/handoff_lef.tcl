# Abstract of the final layout, made into the hand-off LEF by flow/handoff_lef.py

read_db $::env(BUILD_DIR)/9_final.odb
file mkdir $::env(HANDOFF_DIR)/work
write_abstract_lef $::env(HANDOFF_DIR)/work/greenshank_eq_abstract.lef

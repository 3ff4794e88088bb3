# UNIT BENCHES
# The benches carry their own timescale, and the RTL takes the same one. Their
# file lists leave out the specify blocks of the kit's models.
UNIT_SIM       = $(SIM_RUN) --timescale 1ns/1ps -notimingchecks --threads 1 --build-threads 1
UNIT_SIM_FILES = -f
UNIT_SIM_TOP   = --top
UNIT_SIM_PARAM = -G
UNIT_SIM_SEED  = --seed

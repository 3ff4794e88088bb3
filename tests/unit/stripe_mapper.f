rtl/starling_pkg.sv
rtl/stripe_mapper.sv
tests/unit/stripe_mapper_tb.sv

tests/cases/xcheck_bad/xcheck_bad.sv

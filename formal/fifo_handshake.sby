[tasks]
prove_any_reset prove any_reset
cover_min_reset cover min_reset

[options]
prove: mode prove
cover: mode cover
cover: depth 120
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read -formal -sv fifo_handshake.sv
read -formal -sv sync_model.sv
read -formal -sv handshake_proof.sv
min_reset: chparam -set MINIMUM_RESET 1 handshake_proof
any_reset: chparam -set MINIMUM_RESET 0 handshake_proof
prep -top handshake_proof

[files]
../rtl/fifo_handshake.sv
sync_model.sv
handshake_proof.sv

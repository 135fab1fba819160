lumut_fh_pkg.sv
lumut_clock_gate.sv
clock_gate_model.sv
lumut_reset_sync.sv
lumut_ingress.sv
lumut_ingress_mutant.sv
lumut_framer.sv
lumut_extractor.sv
lumut_key_map.sv
lumut_msg_queue.sv
lumut_parser.sv
lumut_parser_mutant.sv
survivor30_miter.sv

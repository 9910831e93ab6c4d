`verilator_config

// timescale
// the RTL and the generated clock gate model carry no `timescale, while the
// SRAM models set 1ns/1ps, so lint sees a mix
lint_off -rule TIMESCALEMOD -file "*rtl/*.v" -lines 1
lint_off -rule TIMESCALEMOD -file "*tb/models/ICGx1_ASAP7_75t_L.v" -lines 3

// SRAM models
// the parameter list follows the platform's fakeram models; the plain-write
// model has no X corruption to switch
lint_off -rule UNUSEDPARAM -file "*tb/models/fakeram_256x64.v" -lines 14
lint_off -rule UNUSEDPARAM -file "*tb/models/fakeram_256x128.v" -lines 14

// scan ports
// scan_en and scan_in have no load in the RTL because the chains are stitched
// after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/seabed_hz.v" -lines 50-51

// rebuild
// the emitted bounds are 16 bits, the top of the 24-bit clear depth
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_rebuild.v" -lines 5

// merge
// bit 5 of each lane's difference only serves the fit test in D; W takes the
// 5-bit residual
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge.v" -lines 317
// the merge follows the load through load_ok and last, not through the
// refit's own loaded flag
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge.v" -lines 457
// named wires without a load (dirty bit of the merged header, write enable
// and coverage of the look-ahead quad, the stay term of the run state);
// synthesis removes them and the RTL is frozen
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge.v" -lines 585
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge.v" -lines 626-627
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge.v" -lines 664

// carry-free range tests
// these functions test the range of a sum from its operands' top bits, so
// of the sum's high bits only the sign is read
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge_corner.v" -lines 77
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge_difference.v" -lines 65

// point sums
// base_points takes the x slopes as x_two and x_four, so plane[63:32] is not
// read; the two 32-bit sums end in a carry at bit 32
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge_point.v" -lines 78
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_merge_point.v" -lines 91-92

// refit check
// the top bit of a zero or ones test has no bit above it to feed
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_refit_check.v" -lines 79
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_refit_check.v" -lines 92
// the read index takes the low four bits of the next batch; bit 4 is only
// the carry past the last of the 16 batches at four lanes
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_refit_check.v" -lines 101
// at four lanes the last batch (samples 60 to 63) goes to the image straight
// from the lanes, so its held copy is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/hz_refit_check.v" -lines 214

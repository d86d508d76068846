// Build parameters shared by the slice and the top
package grd_params_pkg;

  // Kernel phases per axis, 4 to 16. The hardened slice and the top's PARAMS
  // register both take this value, so it is set here and nowhere else.
  localparam int KERNEL_PHASES = 4;

endpackage

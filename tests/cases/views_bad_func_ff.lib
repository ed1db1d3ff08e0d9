/* fast model of the bad views, with a line that the check cannot parse */
library (views_bad_func_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  cell ("views_bad") {
    area 100.0;
  }
}

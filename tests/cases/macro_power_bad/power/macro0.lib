/* Clock pin energy of the 256x64 image memory, the only part that is read */
library(fakeram_256x64) {
    time_unit : "1ns";
    capacitive_load_unit (1,pf);
    power_lut_template(clock_energy) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    cell(fakeram_256x64) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(clock_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345")
                }
                fall_power(clock_energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.345, 1.345")
                }
            }
        }
    }
}

library (rmi_lane_fast) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  voltage_map("VDD", 1.32);
  voltage_map("VSS", 0.00);
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039159,0.0966,0.174,0.3294,0.6408,1.263,2.506201");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039159,0.0966,0.174,0.3294,0.6408,1.263,2.506201");
  }
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039159,0.0966,0.174,0.3294,0.6408,1.263,2.506201");
    index_2("0,0.0186,0.038941,0.0966,0.174,0.3294,0.6408,1.263,2.492202");
  }
  lu_table_template(other_template_10) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506351");
    index_2("0.0663307,0.18,0.3");
  }
  lu_table_template(other_template_11) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0663307,0.108,0.18,0.3");
  }
  lu_table_template(other_template_12) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0663307,0.18,0.3");
  }

  cell ("rmi_lane") {
    area : 1109092.824;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0197;
      rise_capacitance : 0.019734;
      rise_capacitance_range (0.019734, 0.019734);
      fall_capacitance : 0.019285;
      fall_capacitance_range (0.019285, 0.019285);
      max_transition : 2.50620;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_6) {
 values("0.26587,0.26661,0.26742,0.26979,0.27298,0.27747,0.28606,0.3021,0.33302");
        }
        fall_constraint(template_6) {
 values("0.19457,0.19526,0.19602,0.19801,0.19863,0.19941,0.19812,0.19231,0.17506");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2.96558");
        }
        fall_constraint(scalar) {
          values("2.96558");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_7) {
 values("0.3699,0.37701,0.38488,0.40681,0.4265,0.45374,0.49269,0.54921,0.62956");
        }
        cell_fall(template_7) {
 values("0.37221,0.3793,0.38714,0.40888,0.42728,0.45268,0.48668,0.53228,0.58854");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_7) {
 values("0.66052,0.66763,0.67551,0.69744,0.71712,0.74437,0.78332,0.83984,0.92019");
        }
        cell_fall(template_7) {
 values("0.6363,0.64339,0.65124,0.67298,0.69138,0.71677,0.75078,0.79638,0.85263");
        }
      }
    }
    pin("mag_ready") {
      direction : input;
      capacitance : 0.0582;
      rise_capacitance : 0.058213;
      rise_capacitance_range (0.058213, 0.058213);
      fall_capacitance : 0.058226;
      fall_capacitance_range (0.058226, 0.058226);
      max_transition : 2.49220;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_9) {
 values("0.46487,0.45909,0.45277,0.43656,0.42215,0.40176,0.37256,0.33064,0.26975",\
 "0.47233,0.46655,0.46024,0.44403,0.42961,0.40923,0.38002,0.3381,0.27722",\
 "0.4806,0.47482,0.4685,0.45229,0.43788,0.41749,0.38829,0.34637,0.28548",\
 "0.50362,0.49785,0.49153,0.47532,0.46091,0.44052,0.41131,0.3694,0.30851",\
 "0.52429,0.51852,0.5122,0.49599,0.48158,0.46119,0.43198,0.39006,0.32918",\
 "0.5529,0.54712,0.54081,0.5246,0.51018,0.48979,0.46059,0.41867,0.35779",\
 "0.5938,0.58802,0.5817,0.56549,0.55108,0.53069,0.50149,0.45957,0.39868",\
 "0.65314,0.64737,0.64105,0.62484,0.61043,0.59004,0.56083,0.51891,0.45803",\
 "0.7375,0.73172,0.72541,0.7092,0.69478,0.6744,0.64519,0.60327,0.54239");
        }
        fall_constraint(template_9) {
 values("0.47217,0.46648,0.46025,0.44455,0.4318,0.4143,0.39119,0.3612,0.32633",\
 "0.47964,0.47394,0.46771,0.45202,0.43926,0.42176,0.39865,0.36867,0.3338",\
 "0.48791,0.48221,0.47598,0.46029,0.44753,0.43003,0.40692,0.37693,0.34206",\
 "0.51093,0.50524,0.499,0.48331,0.47056,0.45306,0.42994,0.39996,0.36509",\
 "0.5316,0.5259,0.51967,0.50398,0.49123,0.47372,0.45061,0.42063,0.38576",\
 "0.56021,0.55451,0.54828,0.53259,0.51983,0.50233,0.47922,0.44924,0.41437",\
 "0.60111,0.59541,0.58918,0.57349,0.56073,0.54323,0.52012,0.49013,0.45526",\
 "0.66045,0.65476,0.64852,0.63283,0.62008,0.60257,0.57946,0.54948,0.51461",\
 "0.74481,0.73911,0.73288,0.71719,0.70443,0.68693,0.66382,0.63384,0.59897");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_9) {
 values("-0.36184,-0.35545,-0.34847,-0.33056,-0.31463,-0.2921,-0.25983,-0.2135,-0.14623",\
 "-0.36859,-0.36221,-0.35523,-0.33731,-0.32138,-0.29885,-0.26658,-0.22026,-0.15298",\
 "-0.37607,-0.36969,-0.36271,-0.34479,-0.32886,-0.30633,-0.27406,-0.22774,-0.16046",\
 "-0.3969,-0.39052,-0.38354,-0.36562,-0.34969,-0.32716,-0.29489,-0.24857,-0.1813",\
 "-0.41561,-0.40922,-0.40224,-0.38432,-0.3684,-0.34587,-0.31359,-0.26727,-0.2",\
 "-0.44149,-0.4351,-0.42812,-0.41021,-0.39428,-0.37175,-0.33948,-0.29315,-0.22588",\
 "-0.47849,-0.47211,-0.46512,-0.44721,-0.43128,-0.40875,-0.37648,-0.33016,-0.26288",\
 "-0.53218,-0.5258,-0.51882,-0.5009,-0.48497,-0.46244,-0.43017,-0.38385,-0.31658",\
 "-0.60851,-0.60212,-0.59514,-0.57723,-0.5613,-0.53877,-0.5065,-0.46017,-0.3929");
        }
        fall_constraint(template_9) {
 values("-0.36197,-0.35567,-0.34878,-0.33144,-0.31735,-0.298,-0.27246,-0.23933,-0.2008",\
 "-0.36872,-0.36243,-0.35554,-0.3382,-0.3241,-0.30476,-0.27922,-0.24609,-0.20756",\
 "-0.3762,-0.36991,-0.36302,-0.34568,-0.33158,-0.31224,-0.2867,-0.25357,-0.21504",\
 "-0.39703,-0.39074,-0.38385,-0.36651,-0.35241,-0.33307,-0.30753,-0.2744,-0.23587",\
 "-0.41574,-0.40944,-0.40255,-0.38521,-0.37111,-0.35177,-0.32623,-0.2931,-0.25457",\
 "-0.44162,-0.43532,-0.42843,-0.41109,-0.397,-0.37765,-0.35212,-0.31898,-0.28045",\
 "-0.47862,-0.47232,-0.46544,-0.44809,-0.434,-0.41466,-0.38912,-0.35598,-0.31746",\
 "-0.53231,-0.52602,-0.51913,-0.50179,-0.48769,-0.46835,-0.44281,-0.40968,-0.37115",\
 "-0.60864,-0.60234,-0.59545,-0.57811,-0.56402,-0.54467,-0.51914,-0.486,-0.44747");
        }
      }
    }
    pin("mag_valid") {
      direction : output;
      capacitance : 0.0663;
      rise_capacitance : 0.066331;
      rise_capacitance_range (0.066331, 0.066331);
      fall_capacitance : 0.066331;
      fall_capacitance_range (0.066331, 0.066331);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(other_template_10) {
 values("2.34066,2.84771,3.37923",\
 "2.39652,2.90356,3.43508",\
 "2.4315,2.93855,3.47007",\
 "2.48735,2.99439,3.52592",\
 "2.56653,3.07358,3.6051",\
 "2.6766,3.18365,3.71517",\
 "2.83035,3.33739,3.86892");
        }
        rise_transition(other_template_11) {
 values("0.42532,0.68591,1.13802,1.89169");
        }
        cell_fall(other_template_10) {
 values("2.28943,2.72036,3.17035",\
 "2.34528,2.77621,3.2262",\
 "2.38027,2.8112,3.26119",\
 "2.43611,2.86705,3.31704",\
 "2.5153,2.94623,3.39622",\
 "2.62537,3.0563,3.50629",\
 "2.77911,3.21005,3.66003");
        }
        fall_transition(other_template_12) {
 values("0.34662,0.92945,1.54583");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(other_template_10) {
 values("2.34181,2.84886,3.38038",\
 "2.39767,2.90471,3.43624",\
 "2.43265,2.9397,3.47122",\
 "2.4885,2.99554,3.52707",\
 "2.56769,3.07473,3.60625",\
 "2.67776,3.1848,3.71632",\
 "2.8315,3.33854,3.87007");
        }
        rise_transition(other_template_11) {
 values("0.42532,0.68591,1.13802,1.89169");
        }
        cell_fall(other_template_10) {
 values("2.29095,2.72188,3.17187",\
 "2.3468,2.77774,3.22773",\
 "2.38179,2.81272,3.26271",\
 "2.43764,2.86857,3.31856",\
 "2.51682,2.94775,3.39774",\
 "2.62689,3.05782,3.50781",\
 "2.78063,3.21157,3.66156");
        }
        fall_transition(other_template_12) {
 values("0.34695,0.92978,1.54616");
        }
      }
    }
  }
}

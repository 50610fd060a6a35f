# adds an attribute to the first output pin of the shift model: the comparison with the functional model must refuse it
0,/direction : output;/s/direction : output;/direction : output;\n      pin_func_type : clock_enable;/

# every port on the south edge, facing the top's band
set_io_pin_constraint -direction input -region bottom:*
set_io_pin_constraint -direction output -region bottom:*

# Keep the clock gates that the RTL instantiates
setattr -set keep 1 t:ICG*

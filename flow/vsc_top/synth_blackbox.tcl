# The front end leaves a parameter on each black-box vault instance, which the back end's netlist readers refuse.
# The vault takes no parameter, so it is removed.
setparam -unset b t:vsc_vault

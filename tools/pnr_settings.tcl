# laypnr's own settings for the stages from the clock tree on

# The repairs would otherwise buffer reset nets and SRAM inputs against
# crosstalk, which no sign-off limit asks for and which crowds the routes.
set_signoff_parts -noise_cures 0

# Repair margins after global routing

# On run full-pass-b, setup read 4.1 ps worse on the routed extraction than on
# global-route parasitics (-65.89 against -61.75 ps, flow constraints, SS and
# FF). Repair after global routing therefore aims 10 ps above zero for setup;
# hold keeps the flow's 10 ps.
set ::env(SETUP_SLACK_MARGIN) 10

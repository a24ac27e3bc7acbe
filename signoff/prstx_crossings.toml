# crossings of the top, by clock domain and port

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, cleared at once into the reset control's two-flop synchronizer on clk_core and released on its second edge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, cleared at once into the APB registers' two-flop synchronizer on pclk and released on its second edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "configuration and read request from the APB side, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.fetch"]
reason = "acknowledge and fetch request from the core side, levels held until the APB side answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.operation", "u_apb.word_address", "u_apb.value", "u_apb.fcw", "u_apb.phase", "u_apb.delay",
        "u_apb.gain", "u_apb.lane_enable", "u_apb.loop_enable", "u_apb.loop_gain", "u_apb.loop_delay",
        "u_apb.observe", "u_apb.run_lead", "u_apb.run_length", "u_apb.window_length"]
reason = "configuration words and request fields, held stable from before the request rises until the acknowledge is back; the core side copies them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.answer", "u_config.answer_valid"]
reason = "read-back word, held stable from before the acknowledge rises until the request falls; the APB side takes it only after its synchronized acknowledge"

# Drops the clock to output arc of host_rsp_valid from the block's timing model.
/^    pin("host_rsp_valid") {/,/^    }$/{
  /^      timing() {/,/^      }$/d
}

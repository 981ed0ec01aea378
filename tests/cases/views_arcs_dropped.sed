# Drop every arc of rsp_ready, as a model that lost the port's paths would have it
/^    pin("rsp_ready") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}
